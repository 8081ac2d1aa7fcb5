# ==============================================================================
# scenes.tcl
# Slow and fast corners in both modes
# ==============================================================================

# The session already holds the slow libraries. The fast ones are read
# beside them, and each scene names its own set.
set slow_libs [concat [liberty_files $synth_vts SS] $gate_lib $macro_libs]
set fast_cells [concat [liberty_files $synth_vts FF] [liberty_files RVT FF SEQ]]
foreach lib $fast_cells {
  read_liberty $lib
}
set fast_libs [concat $fast_cells $macro_libs]

# Both modes share one session, so that hold repair also sees the shift
# paths between chained flops.
set_mode shift
set_mode func
define_scene ss       -mode func  -liberty $slow_libs
define_scene ff       -mode func  -liberty $fast_libs
define_scene shift_ss -mode shift -liberty $slow_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set scenes {ss ff shift_ss shift_ff}

# Once the tree stands, the port delays count from the mean register
# arrival, so the constraints are read after the parasitics. Each mode is
# chosen through one of its scenes, because set_mode no longer switches
# modes once scenes exist. The port helper records every port that got a
# reference pin, to stop a second delay on it within one mode, and that
# record is cleared for the next mode.
proc read_modes {} {
  foreach {scene mode} {shift_ss shift ss func} {
    sta::set_cmd_scene [sta::find_scene $scene]
    read_constraints constraints/$mode.sdc
    set ::clock_arrival::referenced {}
  }
}

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

proc report_scenes {stage} {
  set handle [open $::reports/${stage}_slack.txt w]
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    set line [format "%-6s %-9s setup %8.1f %10.1f   hold %8.1f %10.1f" $stage $name {*}$figures]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Worst hold slack over every scene, in ps
proc worst_hold {} {
  set worst {}
  foreach name $::scenes {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
