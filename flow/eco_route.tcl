# ==============================================================================
# eco_route.tcl
# Legalization and incremental route of ECO cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only the given cells move. The padding keeps each of them a site clear of
# the locked cells, because a buffer legalized against an old flop took
# the access points of the flop's pins and stopped the router with
# DRT-1231 on a pin that had not changed.
proc legalize_changed {changed} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $changed]} {
    set_placement_padding -left 1 -right 1 -instances [dict keys $moving]
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Cell pins of signal nets that pin access left without a preferred access
# point. The router stops on each of them later.
proc pins_without_access {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
          && ![llength [$iterm getPrefAccessPoints]]} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $missing
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Number of markers in a router report
proc route_markers {report} {
  set handle [open $report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
}

# The given nets lose their wires and are routed globally again, while the
# rest of the block keeps its global route
proc reroute_globally {nets} {
  destroy_wires $nets
  puts "Nets to route again: [llength $nets]"
  global_route -end_incremental
}

# Every signal and clock net loses its wires, and the router starts again
# from the global route. On a routed block it found the pins of each old
# wire by the shapes that touch them, and stopped with DRT-1231 wherever
# such a touch and the pin's access points fell in different windows.
# Routing from the guides alone avoids that, so an ECO route costs about as
# long as the block's own detailed route.
proc route_detailed {tag} {
  pin_access
  set missing [pins_without_access]
  if {[llength $missing]} {
    error "[llength $missing] pins without an access point: [lrange $missing 0 9]"
  }

  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  destroy_wires $routed
  puts "Nets whose wires were removed: [llength $routed]"

  set report $::reports/${tag}_drc.rpt
  detailed_route -output_drc $report -drc_report_iter_step 10 -verbose 1
  if {[check_antennas -report_file $::reports/antennas_$tag.txt]} {
    repair_antennas -iterations 5
    set report $::reports/${tag}_drc_antennas.rpt
    detailed_route -output_drc $report -verbose 1
    check_antennas -report_file $::reports/antennas_$tag.txt
  }
  if {![design_is_routed]} {
    error "Some nets are not routed"
  }
  set markers [route_markers $report]
  puts "Router markers after the ECO route: $markers"
  if {$markers} {
    error "$markers router markers remain, see $report"
  }
}
