# ==============================================================================
# mode_clocks.tcl
# Register clock arrivals of one mode at one corner
# ==============================================================================

source scripts/corner_timing.tcl

# ------------------------------------------------------------------------------
# Mean arrival of each clock
# ------------------------------------------------------------------------------

# The mean is that of the port helper, over the registers that OpenSTA
# clocks in this mode, midway between early and late, without the macros.
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    incr registers
  }
}

set counted 0
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "$clock reaches no register"
  }
  set mean($clock) [sta::time_sta_ui [lindex [dict values $means] 0]]
  incr counted [dict size $pins]
  puts [format "MEAN %-8s %s %8.2f ps over %d registers" $clock $corner $mean($clock) [dict size $pins]]
}
puts [format "REGISTERS %s %d, clocked %d, unclocked %d" $corner $registers $counted [expr {$registers - $counted}]]

# ------------------------------------------------------------------------------
# Reference registers of a resolved SDC
# ------------------------------------------------------------------------------

# A hand-off SDC names each port delay's reference register directly. Its
# rising arrival here is set against the mean of this session.
if {[info exists ::env(TIMING_REFERENCE_SDC)]} {
  set handle [open $::env(TIMING_REFERENCE_SDC)]
  set text [read $handle]
  close $handle
  set references {}
  foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      set rising [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
      set arrival [sta::time_sta_ui [lindex [dict values [dict get $rising $clock]] 0]]
      puts [format "REFERENCE %-8s %s %8.2f ps, %+6.2f ps from the mean, %s" \
        $clock $corner $arrival [expr {$arrival - $mean($clock)}] $pin]
    }
  }
}

# ------------------------------------------------------------------------------
# Unclocked registers and unconstrained endpoints
# ------------------------------------------------------------------------------

set report $reports/mode_clocks_[file rootname [file tail $sdc]]_[string tolower $corner].txt
check_setup -verbose -no_clock -unconstrained_endpoints > $report
set handle [open $report]
set findings [read $handle]
close $handle
foreach line [split $findings \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    puts [format "CHECK %s %d %s" $corner $count $what]
  }
}
