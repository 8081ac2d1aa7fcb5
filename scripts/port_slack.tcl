# ==============================================================================
# port_slack.tcl
# Worst setup and hold slack of each port interface
# ==============================================================================

source scripts/corner_timing.tcl

# ------------------------------------------------------------------------------
# Worst path of each interface
# ------------------------------------------------------------------------------

# Inputs are searched from the ports and outputs to them, so that an input
# whose path is not the worst at its endpoint still counts.
set interfaces {
  descriptor_in  from {desc_valid desc_data[*] time_now[*]}
  descriptor_out to   {desc_ready}
  release_in     from {rel*_ready}
  release_out    to   {rel*_valid rel*_data[*]}
  drop_out       to   {drop_valid drop_pointer[*]}
  ring_in        from {ring_in_valid ring_in_data[*]}
  ring_out       to   {ring_out_valid ring_out_data[*]}
}

foreach {interface side patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      error "$interface has no $check path at $corner"
    }
    puts [format "PORT %-14s %s %-5s %9.1f ps  %s -> %s" $interface $corner $check {*}$worst]
  }
}
