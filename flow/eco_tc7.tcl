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

read_db $base/$start.odb

# The detailed route takes most of the stage, so it gets most of the cores.
set_thread_count 12

source flow/scenes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Extraction would drop the router's patches, so the base's own SPEF is read.
foreach scene $scenes {
  read_spef -corner $scene $base/$start.spef
}
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]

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

report_scenes base
report_visit_order base

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The helper reads the block as a plain list of cells, pins and ports.
set listing $build/eco_tc7_block.txt
set handle [open $listing w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "i [$inst getName] [[$inst getMaster] getName] $x $y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $handle "p [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $handle "b [$bterm getName] [$bterm getIoType] [$net getName]"
  }
}
close $handle

set patch $build/eco_tc7_patch.txt
exec python3 flow/eco_cone.py \
  --liberty {*}[concat [liberty_files $synth_vts SS] $gate_lib] \
  --base $base/1_synth.v --patched $build/1_synth.v \
  --database $listing --patch $patch >@ stdout 2>@ stderr

set handle [open $patch]
set edits [split [string trim [read $handle]] \n]
close $handle

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
estimate_parasitics -global_routing
report_scenes base_grt
report_visit_order base_grt

# Nets whose pins change are routed again.
set touched {}
proc touch {net} {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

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

source flow/eco_route.tcl
legalize_changed $added
reroute_globally [dict values $touched]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

route_detailed eco_tc7

# The block is written under its final name only once hold is met, so that
# make runs a failed stage again.
write_db $build/6_eco_routed.odb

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

read_extracted $build/6_eco_routed.spef
report_scenes eco
report_visit_order eco

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Every wire is routed again after the repair. In the base revision's ECO
# stage that took the worst hold slack from 8.0 ps at repair to 4.2 ps, so
# the margin is that stage's.
if {[worst_hold] < 0} {
  puts "Hold [worst_hold] ps after the route"

  # Repair on extracted wires
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  set hold_margin 8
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

if {[worst_hold] < 0} {
  error "Hold [worst_hold] ps below zero after the repair"
}
puts "Hold slack is at or above zero in every scene"
file rename -force $build/6_eco_routed.odb $build/6_eco.odb
file rename -force $build/6_eco_routed.spef $build/6_eco.spef
