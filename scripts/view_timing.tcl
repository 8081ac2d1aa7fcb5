# ==============================================================================
# view_timing.tcl
# Hand-off views timed in plain OpenSTA
# ==============================================================================

# Run in sta, not openroad, so that nothing of the flow or the sign-off
# helper is loaded. VIEW_DIR and VIEW_NAME name one revision's views.
source flow/settings.tcl

set views  $::env(VIEW_DIR)
set name   $::env(VIEW_NAME)
set corner [string toupper $::env(VIEW_CORNER)]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set model  [expr {[info exists ::env(VIEW_MODEL)] && $::env(VIEW_MODEL)}]

set clock_outputs {desc_ready rel*_valid rel*_data[*] drop_valid drop_pointer[*]}
set ring_outputs  {ring_out_valid ring_out_data[*]}

# Latest data arrival at each output port, in ps
proc output_arrivals {patterns} {
  set arrivals {}
  foreach port [get_ports $patterns] {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      error "[get_full_name $port] has no timed path"
    }
    set point [lindex [get_property [lindex $paths 0] points] end]
    dict set arrivals [get_full_name $port] [get_property $point arrival]
  }
  return $arrivals
}

# ------------------------------------------------------------------------------
# Block netlist with its SPEF and SDC
# ------------------------------------------------------------------------------

if {!$model} {
  foreach lib [concat [liberty_files $synth_vts $corner] [lindex [liberty_files RVT $corner SEQ] 0] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$name.v
  link_design torne_ats
  read_spef $views/${name}_[string tolower $corner].spef
  read_sdc $views/${name}_$mode.sdc

  foreach {check delay} {setup max hold min} {
    puts [format "SLACK %s %-5s %-5s %8.1f ps" $mode $corner $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  }

  set report $reports/view_timing_${name}_${mode}_[string tolower $corner].txt
  check_setup -verbose -unconstrained_endpoints > $report
  set handle [open $report]
  set findings [read $handle]
  close $handle
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $findings -> unconstrained
  puts [format "UNCONSTRAINED %s %-5s %d endpoints" $mode $corner $unconstrained]

  if {$mode eq "func"} {
    set handle [open $reports/view_timing_${name}_arrivals_[string tolower $corner].txt w]
    dict for {port arrival} [output_arrivals [concat $clock_outputs $ring_outputs]] {
      puts $handle "$port $arrival"
    }
    close $handle
  }
  exit
}

# ------------------------------------------------------------------------------
# Timing view at a test top
# ------------------------------------------------------------------------------

# The view stands alone under a wrapper with the block's ports. Its clocks
# are propagated from an ideal edge at the pin, because OpenSTA takes the
# view's clock tree arcs (the block's insertion delay) out of every output
# arc under an ideal clock.
set view_lib $views/${name}_[string tolower $corner].lib
read_liberty $view_lib

set handle [open $views/$name.v]
set netlist [read $handle]
close $handle
set header [string range $netlist 0 [string first ";" $netlist]]
set declarations {}
set connections {}
foreach {line direction range port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
  lappend declarations "  $direction $range$port;"
  lappend connections ".$port\($port\)"
}
set wrapper $reports/view_timing_${name}_top.v
set handle [open $wrapper w]
puts $handle [string map {"module torne_ats" "module view_top"} $header]
puts $handle [join $declarations \n]
puts $handle "  torne_ats u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design view_top

create_clock -name clk      -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
set_output_delay 0 -clock clk      [get_ports $clock_outputs]
set_output_delay 0 -clock ring_clk [get_ports $ring_outputs]

# Each output against the flat timing of the block at the same corner
set flat_report $reports/view_timing_${name}_arrivals_[string tolower $corner].txt
set handle [open $flat_report]
set flat {}
foreach line [split [string trim [read $handle]] \n] {
  dict set flat [lindex $line 0] [lindex $line 1]
}
close $handle

set differences {}
dict for {port arrival} [output_arrivals $clock_outputs] {
  lappend differences [expr {[dict get $flat $port] - $arrival}]
}
puts [format "VIEW %s clk outputs %d, earlier than flat by %.1f to %.1f ps" $corner \
  [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]

set differences {}
dict for {port arrival} [output_arrivals $ring_outputs] {
  lappend differences [expr {[dict get $flat $port] - $arrival}]
}
puts [format "VIEW %s ring_clk outputs %d, earlier than flat by %.1f to %.1f ps" $corner \
  [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
