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

# repair_design falls back to wire load models here, so it misses a slew
# that comes from the wire or from the larger pin loads of the fast corner.
# Twelve SE pins of one scan enable branch stood at 315 ps at FF on the
# trial route and at 328 ps after the final route. Every pin above 90% of
# the 320 ps limit in any scene therefore gets a buffer that takes the
# failing loads of its net, or every load when the pin is the driver,
# placed at their centre.
set slew_limit  320
set slew_target [expr {0.9 * $slew_limit}]
foreach scene {shift_ss ss} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set_max_transition $slew_target [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach scene {shift_ss ss} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set_max_transition $slew_limit [current_design]
}

set slow_loads {}
foreach line [split $report \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name slew]} {
    error "Unparsed slew line: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
    if {[get_property $pin direction] ne "input"} {
      error "Slew at output port $name is not repaired here"
    }
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "output" || [get_ports -quiet $name] ne ""} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction==input"]
  } else {
    set loads [list $pin]
  }
  foreach load $loads {
    dict set slow_loads $net [get_full_name $load] $load
  }
}

set index 0
dict for {net loads} $slow_loads {
  set x 0
  set y 0
  foreach load [dict values $loads] {
    set location [[sta::sta_to_db_inst [$load instance]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [dict size $loads]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -load_pins [dict values $loads] \
    -location $location -buffer_name slew_split[incr index]
  puts [format "Slew split on %s: %d loads at %s" $net $count $location]
}
puts "Nets split for slew: [dict size $slow_loads]"

# The tree builder can leave a leaf buffer far from its loads, and the leaf
# wire alone then breaks sign-off's 60 ps clock slew limit at TT (92 ps on
# 15 ring_clk flops 75 um from their buffer). On such a wire the slew at SS
# is within a few ps of that at TT, so each net with a register clock pin
# above 45 ps at SS gets a buffer of its driver's cell at the centre of its
# loads. The hold repair below then sees the new latency.
set clock_slew_target 45
sta::set_cmd_scene [sta::find_scene ss]
set slow_clock_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_target} {
    dict set slow_clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}

set index 0
foreach net [dict keys $slow_clock_nets] {
  set loads  [get_pins -of_objects [get_nets $net] -filter "direction==input"]
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  set cell   [get_property [get_cells -of_objects $driver] ref_name]
  set x 0
  set y 0
  foreach load $loads {
    set location [[sta::sta_to_db_inst [$load instance]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $loads]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location $location -buffer_name clock_split[incr index]
  puts [format "Clock split on %s: %d loads at %s, %s" $net $count $location $cell]
}
puts "Clock nets split for slew: [dict size $slow_clock_nets]"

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
