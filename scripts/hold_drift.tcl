# ==============================================================================
# hold_drift.tcl
# Hold slack of every endpoint at one corner
# ==============================================================================

# Reads DRIFT_DB and DRIFT_SPEF at DRIFT_CORNER (SS, TT or FF) in DRIFT_MODE
# (func or shift), with the period in CORE_PERIOD, and writes DRIFT_DUMP.
# Unpacked libraries go to FLOW_BUILD as in every stage.
source flow/settings.tcl

set drift_threads 1
if {[info exists ::env(DRIFT_THREADS)]} {
  set drift_threads $::env(DRIFT_THREADS)
}
set_thread_count $drift_threads

set corner [string toupper $::env(DRIFT_CORNER)]
set mode   $::env(DRIFT_MODE)
if {$corner ni {SS TT FF}} {
  error "DRIFT_CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "DRIFT_MODE must be func or shift, not $mode"
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# Each session holds the libraries of one corner only, so that no derived
# clock latency or port delay of one corner reaches another. The cells come
# ahead of the macros, because the first library sets the units (ps, fF).
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set cell_libs [concat [liberty_files $synth_vts $corner] [lindex [liberty_files RVT $corner SEQ] 0]]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(DRIFT_DB)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Port delays count from the mean register arrival of the built tree, so
# the SPEF is read ahead of the constraints.
read_spef $::env(DRIFT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

report_parasitic_annotation

# ------------------------------------------------------------------------------
# Worst hold path per endpoint
# ------------------------------------------------------------------------------

# An endpoint may be reached from several clocks, and only its worst path
# is kept. The cells and nets of that path decide later whether a change
# in the block reached it.
set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 \
                 -endpoint_path_count 1]
set worst [dict create]
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack    [get_property $path_end slack]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
    continue
  }
  set cells  {}
  set nets   {}
  set points [get_property $path_end points]
  foreach point $points {
    set pin [get_property $point pin]
    set instance [$pin instance]
    if {$instance ne "NULL" && [get_full_name $instance] ne ""} {
      lappend cells [get_full_name $instance]
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets [get_full_name $net]
    }
  }

  # The pin ahead of the endpoint is the driver's output, or a port
  set driver_pin [get_property [lindex $points end-1] pin]
  set driver [get_full_name $driver_pin]
  if {[string first / $driver] >= 0} {
    set driver [get_full_name [$driver_pin instance]]
  }
  # The end point of a min path carries no required time, so it follows
  # from the slack
  set arrival  [get_property [lindex $points end] arrival]
  set required [expr {$arrival - $slack}]
  set start [get_full_name [get_property $path_end startpoint]]
  dict set worst $endpoint [list $slack $arrival $required $start $driver \
                              [lsort -unique $cells] [lsort -unique $nets]]
}

# ------------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------------

set dump   $::env(DRIFT_DUMP)
set handle [open $dump.part w]
puts $handle "corner\t$corner"
puts $handle "mode\t$mode"
puts $handle "period\t$::env(CORE_PERIOD)"
puts $handle "database\t[file normalize $::env(DRIFT_DB)]"
puts $handle "spef\t[file normalize $::env(DRIFT_SPEF)]"
dict for {endpoint figures} $worst {
  lassign $figures slack arrival required start driver cells nets
  puts $handle [format "endpoint\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $endpoint $slack \
                  $arrival $required $start $driver [join $cells] [join $nets]]
}

# Fill and tap cells carry no signal and are left out
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  puts $handle "cell\t[$inst getName]\t$master\t[join [lsort -unique $nets]]"
  incr cell_count
}
puts $handle "end\t[dict size $worst]\t$cell_count"
close $handle
file rename -force $dump.part $dump
puts "Wrote [dict size $worst] endpoints and $cell_count cells to $dump"
