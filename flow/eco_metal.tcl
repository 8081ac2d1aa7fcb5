# ==============================================================================
# eco_metal.tcl
# Residence change on the spare cells of a routed base
# ==============================================================================

# FLOW_BUILD names the metal revision's folder, which already holds the
# patched RTL's synthesis. METAL_BASE names the base grade's folder.
source flow/open.tcl
source flow/block_listing.tcl
set_thread_count 4

set base $::env(METAL_BASE)
read_db $base/6_final.odb
set block [ord::get_db_block]

file mkdir $reports $build/logs $build/metal_compare

# ------------------------------------------------------------------------------
# Patch plan
# ------------------------------------------------------------------------------

# The helper reads the block as a plain list of cells, pins and ports.
set listing $build/eco_metal_block.txt
write_block_listing $block $listing

set edits_file $build/eco_metal_edits.txt
exec python3 flow/eco_metal.py \
  --liberty {*}[concat [liberty_files $synth_vts SS] $gate_lib] \
  --base $base/1_synth.v --patched $build/1_synth.v \
  --database $listing --edits $edits_file \
  --report $reports/eco_metal_plan.txt --work $build/metal_compare >@ stdout 2>@ stderr

set handle [open $edits_file]
set edits [split [string trim [read $handle]] \n]
close $handle

# ------------------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Spare cells and tie nets carry dont_touch, which stops any connection
# change, so it is lifted around each edit and set again on the spares.
set touched {}
set registers {}
foreach edit $edits {
  switch [lindex $edit 0] {
    net {
      set name [lindex $edit 1]
      if {[$block findNet $name] ne "NULL"} {
        error "Net $name already exists"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $edit - inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net  [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "Edit on $inst_name/$pin to $net_name names nothing in the block"
      }
      set iterm [$inst findITerm $pin]
      set spare [string match spare_* $inst_name]
      if {!$spare} {
        lappend registers $inst_name
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $old setDoNotTouch 0
      }
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      dict set touched $net_name $net
      $inst setDoNotTouch $spare
    }
  }
}

# Tie nets keep dont_touch, and every spare input left on them stays tied.
foreach name [dict keys $touched] {
  if {[regexp {^spare_.*_low_\d+$} $name]} {
    [dict get $touched $name] setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_flop [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "Spare input [$inst getName]/[[$iterm getMTerm] getName] is left floating"
    }
  }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set added   0
set removed 0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

set nets_file $build/eco_metal_nets.txt
set handle [open $nets_file w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

set figures [open $reports/eco_metal_figures.txt w]
foreach {figure value} [list cells_added $added cells_removed $removed cells_resized $resized \
                          cells_moved $moved nets_reconnected [dict size $touched]] {
  puts [format "%-16s %5d" $figure $value]
  puts $figures [format "%-16s %5d" $figure $value]
}
close $figures
if {$added || $removed || $resized || $moved} {
  error "The change must leave every cell as it is in the base"
}

set handle [open $build/eco_metal_registers.txt w]
puts $handle [join [lsort -unique $registers] \n]
close $handle

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------

# The scratch session routes only the listed nets on M2 to M4, with every
# other net held, and splices their wiring into the patched DEF.
set patched_def $build/6_metal_patched.def
set routed_def  $build/6_metal_routed.def
write_def $patched_def

set openroad [info nameofexecutable]
set ::env(METAL_DEF_IN)  $patched_def
set ::env(METAL_NETS)    $nets_file
set ::env(METAL_DEF_OUT) $routed_def
exec $openroad -no_init -exit flow/metal_route.tcl > $build/logs/6_metal_route.log 2>@1
puts "Changed nets routed, see $build/logs/6_metal_route.log"

# ------------------------------------------------------------------------------
# Revision views and timing
# ------------------------------------------------------------------------------

# Each runs in a session of its own, because a session cannot read a
# second block.
set ::env(METAL_DEF) $routed_def
exec $openroad -no_init -exit flow/eco_metal_final.tcl > $build/logs/6_metal_final.log 2>@1
puts "Revision written, see $build/logs/6_metal_final.log"

set ::env(METAL_REGISTERS) $build/eco_metal_registers.txt
exec $openroad -no_init -exit flow/eco_metal_timing.tcl > $build/logs/6_metal_timing.log 2>@1
set handle [open $reports/eco_metal_timing.txt]
puts [read $handle]
close $handle
