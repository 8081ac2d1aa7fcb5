# ==============================================================================
# route.tcl
# Detailed route
# ==============================================================================

source flow/open.tcl
read_db $build/6_1_grt.odb
if {![grt::have_routes]} {
  error "The database holds no global route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "Detailed route violations: $markers"

# Diodes that the global-route repair left short are added here, and the
# router runs again on the nets that they touch.
if {[check_antennas -report_file $reports/antennas_route.txt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $reports/route_drc_antennas.rpt -verbose 1
  check_antennas -report_file $reports/antennas_route.txt
}
if {![design_is_routed]} {
  error "Some nets are not routed"
}

write_db $build/6_route.odb

# The ECO stage repairs on these wires. Extraction comes after the database
# is written, because it drops the router's patches.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
