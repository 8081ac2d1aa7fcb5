# ==============================================================================
# eco.tcl
# Timing repair on extracted wires of the routed block
# ==============================================================================

source flow/open.tcl
open_timing_stage 6_route.odb

# Nothing else runs beside this stage, and its route covers the whole die.
set_thread_count 14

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

# Only cells on failing paths change, so that every other cell keeps its
# place and every other net its global route.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Every wire is routed again below, from the same global route. From the
# trial route's SPEF to the final one, hold slack of endpoints that the
# repair left alone moved by -5.8 ps at worst within 20 ps of the target,
# so the margin stays at 8 ps.
set hold_margin 8
global_route -start_incremental

# Slew and load are repaired on the trial route's wires, with a margin for
# the final route. The scan enable tree is live only in the shift scenes,
# and a branch of 75 SE pins on one buffer ended at 343 ps against the
# 320 ps limit when nothing repaired it here.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# The repair can stop with an endpoint short of its margin, so it runs
# once more when any scene is still short.
if {[worst_hold] < $hold_margin} {
  puts "Hold [worst_hold] ps after repair, below the $hold_margin ps margin"
  repair_timing -hold -hold_margin $hold_margin -verbose
}
puts "Hold [worst_hold] ps after repair"

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Cells added or resized: [llength $changed]"

# ------------------------------------------------------------------------------
# Placement and route
# ------------------------------------------------------------------------------

# Nets whose pins moved or changed are routed globally again. The detailed
# route then starts afresh on every net, also when no cell changed, because
# the route stage leaves only a trial route of two iterations.
source flow/eco_route.tcl
legalize_changed $changed

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
reroute_globally [dict values $touched]
route_detailed eco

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
