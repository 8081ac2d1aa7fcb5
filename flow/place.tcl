# ==============================================================================
# place.tcl
# Electrical repair, detailed placement and placed timing
# ==============================================================================

source flow/open.tcl
read_db $build/4_2_scan.odb

read_constraints constraints/func.sdc
check_constraints $reports/check_setup_place.txt

# The scan enable and the reset bypass are freed from case analysis here, so
# that repair buffers their nets for shift mode too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each buffer is placed at its pin. The scan inputs are buffered too,
# because their case analysis is off here.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
check_port_buffers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_port_buffers

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Functional mode holds both inputs again for the report
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/place_electrical.txt

# Cells, area and Vt by unit, with unit taken from the instance path
set units [dict create]
set total 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_\w+\[\d+\]\.u_\w+|u_\w+)\.} $name -> unit]} {
    set unit top
  }
  dict incr units $unit
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set handle [open $reports/place_units.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $units] {
  puts $handle [format "%-32s %7d" $unit $count]
}
puts $handle [format "%-32s %7d" total $total]
puts $handle [format "%-32s %7.0f um2" area $area]
puts $handle [format "%-32s %7.1f %%" SLVT [expr {100.0 * $slvt / $total}]]
close $handle
puts [format "Placed cells %d, area %.0f um2, SLVT %.1f%%" $total $area [expr {100.0 * $slvt / $total}]]
if {$slvt > $slvt_limit * $total} {
  error "SLVT exceeds [expr {100 * $slvt_limit}]% of the cells"
}

write_db $build/4_place.odb
