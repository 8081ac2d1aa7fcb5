# ==============================================================================
# global_route.tcl
# Global route, repair on routed wires and antennas
# ==============================================================================

source flow/open.tcl
open_timing_stage 5_cts.odb
read_timing placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Most first-pass markers of the detailed router were end-of-line keep-outs
# and spacing on M2 and M3, while the layers above stayed under a fifth
# used, so global route keeps more of M2 and M3 free for pin access.
set_global_routing_layer_adjustment M2    0.65
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4-M7 0.20

# Any overflow left after the congestion iterations stops the stage here.
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes grt

# Over 11,000 endpoints of the second pass within 30 ps of a hold miss,
# extraction after detailed routing moved the slack by -0.6 ps at the
# median and by -8 ps at the first percentile at both corners, against the
# global-route estimate. The hold margin covers that. The few worse paths
# are left to the ECO stage on extracted wires.
set hold_margin 8
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_scenes repair

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5
check_antennas -report_file $reports/antennas_grt.txt

write_db $build/6_1_grt.odb
