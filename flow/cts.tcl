# ==============================================================================
# cts.tcl
# Timing repair on the clock trees, both corners
# ==============================================================================

source flow/open.tcl
open_timing_stage 5_2_scan.odb
read_timing placement
report_scenes tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Repair at zero slack left the core reset fan-out to the release valid
# outputs with the INVx1 that synthesis gave it, because in the base
# revision every functional path reaches this stage with over 100 ps. The
# margin takes the paths below 150 ps into the repair.
set setup_margin 150
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold is repaired with a margin on top of the 10 ps uncertainty, because
# extracted wires after routing shorten some fast paths.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes cts

foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/cts_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/cts_hold_$scene.txt
}
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/cts_electrical.txt

write_db $build/5_cts.odb
