# ==============================================================================
# corner_timing.tcl
# One corner's libraries with a routed database, its SPEF and SDC
# ==============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(TIMING_THREADS)] ? $::env(TIMING_THREADS) : 1}]

set database $::env(TIMING_DB)
set spef     $::env(TIMING_SPEF)
set sdc      $::env(TIMING_SDC)
set corner   [string toupper $::env(TIMING_CORNER)]

# ------------------------------------------------------------------------------
# Libraries of one corner and database
# ------------------------------------------------------------------------------

# Only the cells of the named corner are read, so that every arrival is that
# corner's own. The macros have only a typical view, which every corner takes.
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [liberty_files $synth_vts $corner] [lindex [liberty_files RVT $corner SEQ] 0]] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
