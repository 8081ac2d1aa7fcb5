# ==============================================================================
# final.tcl
# Fill, hand-off views, parasitics and final reports
# ==============================================================================

source flow/open.tcl
read_db $build/6_eco.odb
source flow/scenes.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each Vt flavour takes fill of its own implant.
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Every row site must now hold a cell.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
  }
}
set covered [expr {100.0 * $cell_area / $row_area}]
puts [format "Row area covered by cells: %.3f%%" $covered]
if {abs($covered - 100.0) > 0.001} {
  error "Rows are not exactly filled"
}

global_connect
check_supplies
check_port_buffers

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/6_final.v

read_timing extracted $build/6_final.spef

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_scenes final

foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/final_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/final_hold_$scene.txt
}
report_clock_skew -digits 1 > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/final_electrical.txt

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the analysis. The
# values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -error_file $reports/grid_$net.txt
}
