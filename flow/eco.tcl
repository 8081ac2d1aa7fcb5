# ==============================================================================
# eco.tcl
# Timing repair on extracted wires of the routed block
# ==============================================================================

source flow/open.tcl
open_timing_stage 6_route.odb

# Extraction rewrites every wire and drops the router's patches, after
# which the router reads the whole block back as violations. Repair
# therefore reads the SPEF written when the routed database was.
foreach scene $scenes {
  read_spef -corner $scene $build/6_route.spef
}
set ::clock_tree_built 1
read_modes
report_scenes routed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only cells on failing paths change. Unchanged cells are locked through the
# legalization, so that the routes of every other net stay as they are.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set hold_margin 3
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

set changed {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Cells added or resized: [llength $changed]"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Nets whose pins moved or changed lose their wires and are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $touched]"
global_route -end_incremental

if {[llength $changed]} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
if {[check_antennas -report_file $reports/antennas_eco.txt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $reports/eco_drc_antennas.rpt -verbose 1
  check_antennas -report_file $reports/antennas_eco.txt
}
if {![design_is_routed]} {
  error "Some nets are not routed"
}

write_db $build/6_eco.odb

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach scene $scenes {
  read_spef -corner $scene $build/6_eco.spef
}
report_scenes eco
