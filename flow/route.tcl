# ==============================================================================
# route.tcl
# Trial detailed route for extraction
# ==============================================================================

source flow/open.tcl
read_db $build/6_1_grt.odb
if {![grt::have_routes]} {
  error "The database holds no global route"
}

# Nothing else runs beside this stage.
set_thread_count 14

# ------------------------------------------------------------------------------
# Trial route
# ------------------------------------------------------------------------------

# The ECO stage repairs hold on the wires extracted here, then removes every
# signal and clock wire and routes the whole block again from the global
# route. These wires therefore serve only the extraction, and the router
# stops after iterations 0 and 1 (-droute_end_iter 1). Iteration 0 lays
# every net along its guides, and iteration 1 mends most of its markers;
# the later iterations only mend spacing and short markers inside small
# windows. On the fourth pass the full route took 3 h 23 min on eight
# threads. This stage took 39 min on 14 threads, with 2,312 markers left
# (record Release 1.0).
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 1 -verbose 1

set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "Trial route markers after iterations 0 and 1: $markers"

if {![design_is_routed]} {
  error "Some nets are not routed"
}

write_db $build/6_route.odb

# The ECO stage repairs on these wires. Extraction comes after the database
# is written, because it drops the router's patches.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
