# ==============================================================================
# clock_report.tcl
# Skew and insertion delay of each clock tree
# ==============================================================================

source flow/open.tcl

set database $build/5_cts.odb
if {[info exists ::env(CLOCK_DATABASE)]} {
  set database $::env(CLOCK_DATABASE)
}
read_db $database
source flow/scenes.tcl

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# Each tree is held to 5% of its period, the margin that sign-off gives the
# registers on port paths.
set skew_percent 5.0
if {[info exists ::env(CLOCK_SKEW_PERCENT)]} {
  set skew_percent $::env(CLOCK_SKEW_PERCENT)
}

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------

# Late rising arrival at every register clock pin, in ps. The SRAM clock
# pins hang higher up the tree on purpose, so they are kept apart.
proc arrivals {clock scene kind} {
  sta::find_requireds
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    if {$macro != ($kind eq "macros")} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene \\S+ $clock \\^" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $times
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $reports/clock_report.txt w]
puts $handle [format "%-9s %-6s %8s %9s %9s %9s %8s %8s" \
  clock scene sinks "min ps" "mean ps" "max ps" "skew ps" "limit ps"]
set failures 0
foreach clock {clk ring_clk} {
  set limit [expr {$skew_percent / 100.0 * [get_property [get_clocks $clock] period]}]
  foreach scene {ss ff} {
    set times [arrivals $clock $scene registers]
    if {![llength $times]} {
      error "$clock reaches no register at $scene"
    }
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew  [expr {$high - $low}]
    puts $handle [format "%-9s %-6s %8d %9.1f %9.1f %9.1f %8.1f %8.1f" \
      $clock $scene [llength $times] $low $mean $high $skew $limit]
    if {$skew > $limit} {
      incr failures
    }

    # SRAM clock pins, given for reference against the register mean
    set times [arrivals $clock $scene macros]
    if {[llength $times]} {
      puts $handle [format "%-9s %-6s %8d %9.1f %9s %9.1f %8s %8s" \
        "$clock SRAM" $scene [llength $times] [tcl::mathfunc::min {*}$times] - \
        [tcl::mathfunc::max {*}$times] - -]
    }
  }
}
close $handle

set handle [open $reports/clock_report.txt]
puts [read $handle]
close $handle

if {$failures} {
  error "$failures clock trees exceed a skew of $skew_percent% of their period"
}
