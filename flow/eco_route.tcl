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

# Nets listed by flow/pin_touches.py, whose wires touch a pin away from its
# access points and would stop the router
proc listed_nets {listing} {
  set nets {}
  set handle [open $listing]
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\S+)} $line -> name]} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "$listing names $name, which is not in the block"
    }
    lappend nets $net
  }
  close $handle
  return $nets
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

# The given nets lose their wires and are routed globally again, with the
# rest of the block in place
proc reroute_globally {nets} {
  destroy_wires $nets
  puts "Nets to route again: [llength $nets]"
  global_route -end_incremental
}

# Pin that the last DRT-1231 in the stage's log names. The error that the
# router hands to the script carries only the message number.
proc stopping_pin {} {
  set log $::build/logs/6_eco.log
  if {![file exists $log]} {
    return ""
  }
  set handle [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  return [lindex $pins end]
}

# Pin access is checked before the detailed route, which takes about half
# an hour on the whole die. A pin that the router still finds without
# access has the wires of its net removed, and the route runs again, up to
# twice.
proc route_detailed {tag} {
  pin_access
  set missing [pins_without_access]
  if {[llength $missing]} {
    error "[llength $missing] pins without an access point: [lrange $missing 0 9]"
  }

  set report $::reports/${tag}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    if {!$failed} {
      break
    }
    set pin [stopping_pin]
    if {$attempt == 3 || $message ne "DRT-1231" || $pin eq ""} {
      error $message
    }
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    destroy_wires [list $net]
    puts "Route attempt $attempt stopped at $pin, wires of [$net getName] removed"
  }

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
