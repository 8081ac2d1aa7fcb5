# ==============================================================================
# slack_by_class.tcl
# Failing endpoints of a routed database by class
# ==============================================================================

# Reads SLACK_DB, SLACK_SPEF and SLACK_MODE (func or shift) at SS with the
# period in CORE_PERIOD, and writes SLACK_REPORT. Endpoints below
# SLACK_MAX_PS (default 0) are counted.
source flow/open.tcl

read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_constraints constraints/$::env(SLACK_MODE).sdc
set report $::env(SLACK_REPORT)
set slack_max [expr {[info exists ::env(SLACK_MAX_PS)] ? $::env(SLACK_MAX_PS) : 0}]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes {
  clock_gate_enable
  sram_input
  sram_output
  shaper_loop
  port
  release_selector
  descriptor_fifo
  other
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc pin_master {pin} {
  set instance [pin_instance $pin]
  if {$instance eq ""} {
    return ""
  }
  return [get_property [get_cells $instance] ref_name]
}

proc class_of {start end} {
  set end_master   [pin_master $end]
  set start_master [pin_master $start]
  set names        [list [pin_instance $start] [pin_instance $end]]
  if {[string match ICG* $end_master]} {
    return clock_gate_enable
  }
  if {[string match fake* $end_master]} {
    return sram_input
  }
  if {[string match fake* $start_master]} {
    return sram_output
  }
  # Synthesis flattens the loop into its unit, so its registers are found
  # by name as in the loop record.
  foreach pattern {bucket_state* group_state* result_eligibility*} {
    if {[string match u_shaper_update.$pattern [lindex $names 1]]} {
      return shaper_loop
    }
  }
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  if {[string match g_group*.u_release_group.u_selector.* [lindex $names 1]]} {
    return release_selector
  }
  if {[string match u_desc_fifo.* [lindex $names 1]]} {
    return descriptor_fifo
  }
  return other
}

# ------------------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set count [dict create]
set worst [dict create]
foreach class $classes {
  dict set count $class 0
}
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set class [class_of $start $end]
  dict incr count $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
  }
}

set handle [open $report w]
puts $handle [format "%-18s %9s %9s  %s" class endpoints worst_ps "worst path"]
foreach class $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack start end
    puts $handle [format "%-18s %9d %9.1f  %s -> %s" $class [dict get $count $class] $slack $start $end]
  } else {
    puts $handle [format "%-18s %9d %9s" $class 0 -]
  }
}
puts $handle "total [llength $paths] endpoints below $slack_max ps"
puts $handle ""
foreach class $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack start end
    puts $handle "# $class"
    close $handle
    if {[string match */* $end]} {
      set to [get_pins $end]
    } else {
      set to [get_ports $end]
    }
    sta::redirect_file_append_begin $report
    report_checks -path_delay max -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
    set handle [open $report a]
  }
}
close $handle
puts "Wrote $report"
