# ==============================================================================
# eco_tc7.tcl
# Class-7 override patch on the routed base block
# ==============================================================================

# FLOW_BUILD names the ECO revision's folder, which already holds its
# synthesized netlist. The base revision's routed block comes from ECO_BASE.
source flow/open.tcl

set base     build/flow
set start    6_eco
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}

# ECO_RESUME names the folder of a finished class-7 stage. Its routed block
# and SPEF are read in place of the patch and its route, so that the hold
# repair below can run on its own.
set database $base/$start
set resume   ""
if {[info exists ::env(ECO_RESUME)]} {
  set resume   $::env(ECO_RESUME)
  set database $resume/6_eco
}
read_db $database.odb

# The detailed route takes most of the stage, so it gets most of the cores.
# ECO_THREADS lowers the count when another route shares the machine.
set eco_threads 12
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads

source flow/scenes.tcl
source flow/eco_route.tcl
source flow/block_listing.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Extraction would drop the router's patches, so the SPEF written with the
# block is read.
foreach scene $scenes {
  read_spef -corner $scene $database.spef
}
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changes against the base
# ------------------------------------------------------------------------------

# A resumed run reads the base into a database of its own, because the goal
# and the moved-cell check count against the base.
set cells $block
if {$resume ne ""} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base/$start.odb
  set cells [[$base_db getChip] getBlock]
}
set before {}
foreach inst [$cells getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$resume ne ""} {
  odb::dbDatabase_destroy $base_db
}

# Cells added, resized and moved against the routed base
proc base_changes {} {
  set changes [dict create added 0 resized 0 moved 0]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      dict incr changes added
      continue
    }
    lassign [dict get $::before $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      dict incr changes resized
    } elseif {[$inst getLocation] ne $location} {
      dict incr changes moved
    }
  }
  return $changes
}

# Nets whose pins change are routed again.
set touched {}
proc touch {net} {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

# ------------------------------------------------------------------------------
# Slack of the changed registers
# ------------------------------------------------------------------------------

set visit_pins {}
foreach pin [get_pins g_group*.u_release_group.u_selector.visit_order_reg/D] {
  lappend visit_pins [get_full_name $pin]
}
set visit_pins [lsort $visit_pins]
if {[llength $visit_pins] != 4} {
  error "Expected four visit_order registers, found [llength $visit_pins]"
}

proc report_visit_order {stage} {
  set handle [open $::reports/${stage}_visit_order.txt w]
  foreach pin $::visit_pins {
    set figures {}
    foreach {scene side} {ss max ss min ff max ff min} {
      set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene] 0]
      lappend figures [get_property $path slack]
    }
    set line [format "%-10s %-58s ss setup %7.1f hold %6.1f   ff setup %7.1f hold %6.1f" \
      $stage $pin {*}$figures]
    puts $line
    puts $handle $line
  }
  close $handle
}

# A resumed run skips the patch and its route.
if {$resume eq ""} {
  report_scenes base
  report_visit_order base

  # ----------------------------------------------------------------------------
  # Patch
  # ----------------------------------------------------------------------------

  # The helper reads the block as a plain list of cells, pins and ports.
  set listing $build/eco_tc7_block.txt
  write_block_listing $block $listing

  set patch $build/eco_tc7_patch.txt
  exec python3 flow/eco_cone.py \
    --liberty {*}[concat [liberty_files $synth_vts SS] $gate_lib] \
    --base $base/1_synth.v --patched $build/1_synth.v \
    --database $listing --patch $patch >@ stdout 2>@ stderr

  set handle [open $patch]
  set edits [split [string trim [read $handle]] \n]
  close $handle

  # ----------------------------------------------------------------------------
  # Edits
  # ----------------------------------------------------------------------------

  global_route -start_incremental
  estimate_parasitics -global_routing
  report_scenes base_grt
  report_visit_order base_grt

  proc find_net {kind name} {
    set net [$::block findNet $name]
    if {$kind eq "new" && $net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    if {$net eq "NULL"} {
      error "Net $name is not in the block"
    }
    return $net
  }

  set added {}
  set removed {}
  foreach edit $edits {
    switch [lindex $edit 0] {
      cell {
        lassign $edit - name master_name
        if {[$block findInst $name] ne "NULL"} {
          error "Cell $name already exists"
        }
        set master [[ord::get_db] findMaster $master_name]
        lappend added [odb::dbInst_create $block $master $name]
      }
      pin {
        lassign $edit - name pin kind net_name
        set net [find_net $kind $net_name]
        [[$block findInst $name] findITerm $pin] connect $net
        touch $net
      }
      remove {
        lassign $edit - name
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            error "Cell $name still drives [$net getName]"
          }
          touch $net
        }
        lappend removed $name
        odb::dbInst_destroy $inst
      }
      register {
        lassign $edit - name pin kind net_name
        set iterm [[$block findInst $name] findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [find_net $kind $net_name]
        $iterm connect $net
        touch $net
      }
    }
  }

  # Nets left without pins by the removed cells go with them.
  foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      dict unset touched $name
    }
  }

  # ----------------------------------------------------------------------------
  # Placement
  # ----------------------------------------------------------------------------

  # Each new cell starts at the centre of the placed cells on its nets, those
  # next to old cells first. The selectors' padding is not set in this
  # session, so that the sites it kept free beside them can take the new cells.
  set unplaced {}
  foreach inst $added {
    dict set unplaced [$inst getName] $inst
  }
  while {[dict size $unplaced]} {
    set placed {}
    dict for {name inst} $unplaced {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $unplaced [$neighbour getName]]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        lappend placed $name
      }
    }
    if {![llength $placed]} {
      error "New cells without a placed neighbour: [dict keys $unplaced]"
    }
    foreach name $placed {
      dict unset unplaced $name
    }
  }

  legalize_changed $added
  reroute_globally [dict values $touched]

  # ----------------------------------------------------------------------------
  # Figures
  # ----------------------------------------------------------------------------

  set changes [base_changes]
  set figures [open $reports/eco_tc7_figures.txt w]
  foreach {figure value} [list cells_added [dict get $changes added] cells_removed [llength $removed] \
                            cells_resized [dict get $changes resized] cells_moved [dict get $changes moved] \
                            nets_patched [dict size $touched]] {
    puts [format "%-14s %5d" $figure $value]
    puts $figures [format "%-14s %5d" $figure $value]
  }
  close $figures

  estimate_parasitics -global_routing
  report_scenes eco_grt
  report_visit_order eco_grt

  # ----------------------------------------------------------------------------
  # Detailed route and antennas
  # ----------------------------------------------------------------------------

  route_detailed eco_tc7

  # The block is written under its final name only once hold is met, so that
  # make runs a failed stage again.
  write_db $build/6_eco_routed.odb
}

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

# The constraints stay as read at the start, because reading them a second
# time in one session moved the shift mode's slack by hundreds of ps.
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

if {$resume eq ""} {
  read_extracted $build/6_eco_routed.spef
}
report_scenes eco
report_visit_order eco

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold threshold in ps, 0 when released. A test run raises it through
# ECO_HOLD_THRESHOLD, so that the branch below runs on a block that meets
# hold. A value that is not a number would be compared as a string.
set hold_threshold 0
if {[info exists ::env(ECO_HOLD_THRESHOLD)]} {
  set hold_threshold $::env(ECO_HOLD_THRESHOLD)
}
if {![string is double -strict $hold_threshold]} {
  error "Hold threshold $hold_threshold is not a number of ps"
}

# Every wire is routed again after the repair. In the base revision's ECO
# stage that took the worst hold slack from 8.0 ps at repair to 4.2 ps, so
# the margin is that stage's, counted above the threshold.
set repaired 0
if {[worst_hold] < $hold_threshold} {
  puts "Hold [worst_hold] ps after the route, threshold $hold_threshold ps"
  set repaired 1

  # Repair on extracted wires
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  set hold_margin [expr {$hold_threshold + 8}]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -verbose

  # New cells only
  set buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      lappend buffers $inst
    }
  }
  puts "Hold buffers added: [llength $buffers]"

  # Goal of the sign-off configuration
  set cell_goal [exec python3 -c {
import tomllib
config = tomllib.load(open("signoff/torne_ats_eco.toml", "rb"))
print(next(goal["max"] for goal in config["goal"] if goal["figure"] == "cells_added_or_resized"))
}]
  set changes [base_changes]
  set counted [expr {[dict get $changes added] + [dict get $changes resized]}]
  puts "Cells added or resized against the base: $counted of $cell_goal"
  if {$counted > $cell_goal} {
    error "The hold repair takes the ECO over its goal of $cell_goal cells added or resized"
  }

  # Placement, with every other cell locked
  legalize_changed $buffers
  set moved [dict get [base_changes] moved]
  if {$moved} {
    error "Legalization moved $moved cells of the routed base"
  }

  # Route
  set touched {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
  reroute_globally [dict values $touched]
  route_detailed eco_tc7_hold

  # The first extraction's parasitics would otherwise be written with the block.
  $block destroyParasitics [$block getNets]
  write_db $build/6_eco_routed.odb

  read_extracted $build/6_eco_routed.spef
  report_scenes eco_hold
  report_visit_order eco_hold
}

# ------------------------------------------------------------------------------
# Hold check
# ------------------------------------------------------------------------------

if {[worst_hold] < $hold_threshold} {
  error "Hold [worst_hold] ps below the threshold of $hold_threshold ps after the repair"
}
puts "Hold slack is at or above $hold_threshold ps in every scene"

# A resumed run that needed no repair has written no block.
if {$resume eq "" || $repaired} {
  file rename -force $build/6_eco_routed.odb $build/6_eco.odb
  file rename -force $build/6_eco_routed.spef $build/6_eco.spef
}
