# ==============================================================================
# eco_metal_timing.tcl
# Slack of the registers that the metal change feeds
# ==============================================================================

# METAL_REGISTERS lists the changed registers. METAL_SPEF is where the
# extracted parasitics go, so that a run on the base leaves its own alone.
source flow/open.tcl
set_thread_count 4
open_timing_stage 6_final.odb

set spef $build/6_final.spef
if {[info exists ::env(METAL_SPEF)]} {
  set spef $::env(METAL_SPEF)
}
read_timing extracted $spef

set handle [open $::env(METAL_REGISTERS)]
set registers [split [string trim [read $handle]] \n]
close $handle

report_scenes metal

set handle [open $reports/eco_metal_timing.txt w]
puts $handle [format "%-32s %12s %12s" Register "SS setup" "FF hold"]
set pins {}
foreach name $registers {
  set pin [get_pins $name/D]
  lappend pins $pin

  # A path object lives only until the next search, so its slack is read
  # straight away.
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0] slack]
  puts $handle [format "%-32s %12.1f %12.1f" [get_full_name $pin] $setup $hold]
}
close $handle

foreach {scene side} {ss max ff min} {
  report_checks -scenes $scene -path_delay $side -to $pins -group_path_count [llength $pins] \
    -digits 1 -fields {slew cap fanout} > $reports/eco_metal_paths_$scene.txt
}
