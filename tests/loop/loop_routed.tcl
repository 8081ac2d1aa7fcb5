# ==============================================================================
# loop_routed.tcl
# Routed timing of the shaper loop registers
# ==============================================================================

source flow/open.tcl
set_thread_count 2

set database   $::env(LOOP_ROUTED_DATABASE)
set spef       $::env(LOOP_ROUTED_SPEF)
set loop_build $::env(LOOP_BUILD)
read_db $database
source flow/scenes.tcl

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Only the functional scenes are timed. The kit has one set of extraction
# rules, so both read the same SPEF.
set loop_scenes {ss ff}
foreach scene $loop_scenes {
  read_spef -corner $scene $spef
}

set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene ss]
read_constraints constraints/func.sdc

# Unannotated drivers by scene
set unannotated [dict create]
foreach scene $loop_scenes {
  sta::set_cmd_scene [sta::find_scene $scene]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  dict set unannotated $scene [lmap line [lrange $lines 1 end] {string trim $line}]
  puts "$scene: [lindex $lines 0]"
}
sta::set_cmd_scene [sta::find_scene ss]

# ------------------------------------------------------------------------------
# Loop registers
# ------------------------------------------------------------------------------

# Synthesis flattens the loop into its unit and names each register after
# a net of the unit that it drives, so the group time register can carry the
# name of the result output instead.
set loop_registers [get_cells -quiet {u_shaper_update.bucket_state*_reg
                                      u_shaper_update.group_state*_reg
                                      u_shaper_update.result_eligibility*_reg}]
if {[llength $loop_registers] != 64} {
  error "Expected 64 loop registers, found [llength $loop_registers]"
}

file mkdir $loop_build
set report $loop_build/routed_timing.txt
close [open $report w]
foreach scene $loop_scenes {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -from $loop_registers -to $loop_registers \
      -fields {fanout cap slew} -digits 1 >> $report
    report_checks -scenes $scene -path_delay $delay -to $loop_registers \
      -fields {fanout cap slew} -digits 1 >> $report
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# A path of a propagated clock goes on through the launching clock tree, so
# its pins are split at the launching register's clock pin.
proc path_outputs {path_end} {
  set data {}
  set clock {}
  set side data
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      set side clock
    }
    if {[get_property $pin direction] eq "output"} {
      lappend $side $pin
    }
  }
  return [list $data $clock]
}

# Each search frees the paths of the one before, so every path is read
# before the next search.
foreach scene $loop_scenes {
  foreach {check delay} {setup max hold min} {
    foreach {kind from} [list loop $loop_registers worst [all_registers]] {
      set path_end [lindex [find_timing_paths -scenes $scene -path_delay $delay \
                              -from $from -to $loop_registers] 0]
      if {$path_end eq ""} {
        error "No $check path at $scene ends at the loop registers"
      }
      lassign [path_outputs $path_end] outputs clock_outputs

      # A driver without extracted wires would be timed as a bare pin, so
      # none may lie on a reported path. The dummy loads of the tree drive no
      # net and are the only unannotated drivers expected.
      foreach pin [concat $outputs $clock_outputs] {
        if {[get_full_name $pin] in [dict get $unannotated $scene]} {
          error "[get_full_name $pin] on the $scene $check path has no extracted wire"
        }
      }

      set start [get_full_name [get_cells -of_objects [lindex $outputs end]]]
      set end   [get_full_name [$path_end pin]]
      puts [format "LOOP routed %s %s %s slack %.1f ps depth %d from %s to %s" \
              $scene $check $kind [expr {[$path_end slack] * 1e12}] \
              [expr {[llength $outputs] - 1}] $start $end]
    }
  }
}
