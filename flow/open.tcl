# ==============================================================================
# open.tcl
# Views, database and constraints for OpenROAD stages
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [liberty_files $synth_vts SS] $gate_lib $macro_libs] {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# While the SDC is read, an object query that matches nothing stops the
# stage, because OpenSTA only warns and drops the constraint.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# Every endpoint must be constrained and every register clocked.
proc check_constraints {report} {
  check_setup -verbose > $report
  set handle [open $report]
  set findings [string trim [read $handle]]
  close $handle
  if {$findings ne ""} {
    puts $findings
    error "check_setup reports problems, see $report"
  }
}

# Every supply pin must be on its net.
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
}

# ------------------------------------------------------------------------------
# Selector headroom
# ------------------------------------------------------------------------------

# Padding spreads each release selector's cells, so that the later change on
# its decision path finds free sites beside them. Padding lives in the
# session, so every placement stage sets it again.
proc pad_selectors {} {
  set selectors [get_cells -quiet g_group*.u_release_group.u_selector.*]
  if {![llength $selectors]} {
    error "No release selector cells found"
  }
  set_placement_padding -left $::selector_pad -right $::selector_pad -instances $selectors
  puts "Padded [llength $selectors] selector cells"
}

# ------------------------------------------------------------------------------
# Stages after the clock tree
# ------------------------------------------------------------------------------

# Database, both modes at both corners, wire models, cell and layer choice
proc open_timing_stage {database} {
  read_db $::build/$database
  uplevel #0 source flow/scenes.tcl
  uplevel #0 source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_layer
  set_dont_use $::dont_use
  set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer
  pad_selectors
}

# Port delays count from the register arrivals of the built tree, so the
# constraints are read once the parasitics are in place. Extracted wires
# are written to the given SPEF, which every scene reads on its own,
# because the kit has one set of extraction rules.
proc read_timing {parasitics {spef ""}} {
  if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene $::scenes {
      read_spef -corner $scene $spef
    }
  } else {
    estimate_parasitics -$parasitics
  }
  set ::clock_tree_built 1
  read_modes
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each signal port must meet a buffer and nothing else, so that the port
# budgets see one known cell at the pin. Clock ports feed the tree roots.
proc check_port_buffers {} {
  set unbuffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} {
        lappend unbuffered [$bterm getName]
        break
      }
    }
  }
  if {[llength $unbuffered]} {
    error "[llength $unbuffered] ports meet logic without a buffer: [lrange $unbuffered 0 9]"
  }
  puts "Every signal port meets a buffer"
}
