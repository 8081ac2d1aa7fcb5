# ==============================================================================
# views.tcl
# Block abstract, timing views and resolved constraints
# ==============================================================================

source flow/settings.tcl

# Several view sessions of the two revisions can run side by side under
# make -j, so each takes at most four threads.
set_thread_count [expr {min($threads, 4)}]

set views $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
set name torne_ats
if {[info exists ::env(VIEW_NAME)]} {
  set name $::env(VIEW_NAME)
}
file mkdir $views

# A session writes either the timing view of one corner (VIEW_CORNER) or
# the constraints of one mode (VIEW_MODE). One corner per timing view,
# because with several corners loaded the fast view takes the slow
# clock-to-output delays, which hides hold misses at the top level.
if {[info exists ::env(VIEW_MODE)]} {
  set mode    $::env(VIEW_MODE)
  set corners {SS TT FF}
} else {
  set mode    ""
  set corners [list [string toupper $::env(VIEW_CORNER)]]
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The first library read sets the units of the constraints, so the cells
# (ps and fF) come before the macros (ns and pF). The macros have only a
# typical view, which every corner takes.
set corner_libs {}
foreach corner $corners {
  set libs [concat [liberty_files $synth_vts $corner] [lindex [liberty_files RVT $corner SEQ] 0]]
  foreach lib $libs {
    read_liberty $lib
  }
  dict set corner_libs $corner [concat $libs $macro_libs]
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_db $build/6_final.odb
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port delays name the register nearest the mean clock arrival. With all
# three corners loaded, that register is chosen against the mean of each, so
# one file serves every corner. The kit has one set of extraction rules, and
# every corner reads the same SPEF.
if {$mode ne ""} {
  set_mode $mode
  foreach corner $corners {
    define_scene [string tolower $corner] -mode $mode -liberty [dict get $corner_libs $corner]
  }
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $build/6_final.spef
  }
  read_sdc constraints/$mode.sdc

  set sdc $views/${name}_$mode.sdc
  write_sdc -no_timestamp $sdc.part
  set handle [open $sdc.part]
  set body [read $handle]
  close $handle
  set handle [open $sdc.part w]
  puts $handle "# $name, mode $mode, resolved on $build/6_final.odb at SS, TT and FF"
  foreach clock {clk ring_clk} {
    set means [lmap corner $corners {
      format "%s %.1f" [string tolower $corner] [mean_clock_arrival $clock [string tolower $corner]]
    }]
    puts $handle "# Mean register arrival of $clock (ps): [join $means {, }]"
  }
  puts -nonewline $handle $body
  close $handle
  file rename -force $sdc.part $sdc
  exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

read_spef $build/6_final.spef

# The view is written without input drivers. A driving cell would be counted
# into every arc from the clock port and make the view's hold look better
# than the block's at the top level.
set handle [open constraints/func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  error "Expected exactly one set_driving_cell line in constraints/func.sdc"
}
set corner   [string tolower [lindex $corners 0]]
set view_sdc $views/${name}_${corner}_view.sdc
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle

read_sdc $view_sdc
file delete $view_sdc

# The view carries the block's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]

# The slow session also writes the abstract. It comes ahead of the timing
# view, which make tracks, so that a session that fails leaves no view.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

set view $views/${name}_$corner.lib
write_timing_model -library_name [string map {- _} ${name}_$corner] -cell_name torne_ats $view.part

# write_timing_model labels every view 0.70 V and 25 C. The corner's
# conditions are copied from its cell library, so that the view carries the
# same ones as the cells beside it at the top level.
set handle [open [lindex [dict get $corner_libs [lindex $corners 0]] 0]]
set cell_header [read $handle 20000]
close $handle
if {![regexp {operating_conditions\s*\((\w+)\)\s*\{([^\}]*)\}} $cell_header -> condition values]} {
  error "No operating conditions in the $corner cell library"
}
set process     [lindex [regexp -inline {process\s*:\s*([^;\s]+)} $values] 1]
set temperature [lindex [regexp -inline {temperature\s*:\s*([^;\s]+)} $values] 1]
set voltage     [lindex [regexp -inline {voltage\s*:\s*([^;\s]+)} $values] 1]

set handle [open $view.part]
set text [read $handle]
close $handle
foreach key {process temperature voltage} {
  set line "  nom_$key : [set $key];"
  if {$key eq "voltage"} {
    append line "\n  operating_conditions ($condition) {"
    append line "\n    process     : $process;"
    append line "\n    temperature : $temperature;"
    append line "\n    voltage     : $voltage;"
    append line "\n  }"
    append line "\n  default_operating_conditions : $condition;"
  }
  set pattern [format {^[ \t]*nom_%s[ \t]*:.*$} $key]
  if {[regsub -line $pattern $text $line text] != 1} {
    error "Expected one nom_$key line in $view.part"
  }
}
set handle [open $view.part w]
puts -nonewline $handle $text
close $handle
file rename -force $view.part $view
