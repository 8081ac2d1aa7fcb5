# ==============================================================================
# scan_order.tcl
# Scan chains reordered along the clock tree
# ==============================================================================

source flow/open.tcl
open_timing_stage 5_1_tree.odb
read_timing placement
report_scenes stitched

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Flop or scan input port that drives a net through repair buffers, and
# the buffers passed on the way
proc scan_source {net} {
  set passed {}
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return [list [$bterm getName] $passed]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list [$inst getName] $passed]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "Scan net [$net getName] is driven by $master"
    }
    lappend passed [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# Each scan flop and scan output, keyed by what drives its scan input
proc scan_successors {} {
  set block [ord::get_db_block]
  set successors [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_source [[$inst findITerm SI] getNet]] source passed
      dict set successors $source [list $inst $passed]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lassign [scan_source [$bterm getNet]] source passed
      dict set successors $source [list $bterm $passed]
    }
  }
  return $successors
}

# Head net that feeds the chain's first scan input, behind the port buffer
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Pin that the chain's last scan output drives, the port buffer's input
# where there is one
proc chain_tail {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# Earliest rising clock arrival of every register over all scenes, which is
# the fast corner's, keyed by its clock pin
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise min]
    while {[$paths has_next]} {
      set arrival [sta::time_sta_ui [[$paths next] arrival]]
      set key [sta::sta_to_db_pin $pin]
      if {![dict exists $arrivals $key] || $arrival < [dict get $arrivals $key]} {
        dict set arrivals $key $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

# ------------------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------------------

# Flops of one clock leaf share all of their clock path but the last wire,
# so a shift between them meets hold without buffers, while one between
# leaves meets the skew and the derating of both branches. The chains are
# therefore rebuilt leaf by leaf. The clk leaves are cut into vertical
# strips of equal flop count, one a chain, and the ring_clk chain keeps its
# flops. Within a chain the leaves run from the latest clock arrival to the
# earliest, in bands of 5 ps that alternate between south to north and
# north to south. A synchronizer's second stage stays behind its first.
set band 5.0
set arrivals [clock_arrivals]

# Units of each chain as stitched, and the buffers passed between them
set successors [scan_successors]
set removed {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set units {}
  set source "scan_in\[$chain\]"
  while 1 {
    lassign [dict get $successors $source] found passed
    lappend removed {*}$passed
    if {[string match *dbBTerm $found]} {
      break
    }
    set flops [list $found]
    set source [$found getName]
    if {[string match *stage0_q_reg $source]} {
      lassign [dict get $successors $source] second passed
      lappend removed {*}$passed
      lappend flops $second
      set source [$second getName]
    }
    lappend units $flops
  }
  lappend chained $units
}

# Leaves of a list of units, each with its flop count, mean location and
# mean arrival
proc leaves_of {units} {
  set leaves [dict create]
  foreach flops $units {
    set clock [[lindex $flops 0] findITerm CLK]
    set leaf [[$clock getNet] getName]
    lassign [[lindex $flops 0] getLocation] x y
    dict lappend leaves $leaf [list $flops $x $y [dict get $::arrivals $clock]]
  }
  set found {}
  dict for {leaf members} $leaves {
    set count [llength $members]
    set sums {0.0 0.0 0.0}
    foreach member $members {
      lassign $member flops x y arrival
      set sums [list [expr {[lindex $sums 0] + $x}] [expr {[lindex $sums 1] + $y}] \
        [expr {[lindex $sums 2] + $arrival}]]
    }
    lappend found [list $leaf [lmap sum $sums {expr {$sum / $count}}] $members]
  }
  return $found
}

# Flops of a chain's leaves in shift order
proc leaf_order {leaves} {
  set bands [dict create]
  foreach leaf $leaves {
    lassign [lindex $leaf 1] x y arrival
    dict lappend bands [expr {-int(floor($arrival / $::band))}] [list $y $leaf]
  }
  set order {}
  set direction -increasing
  foreach level [lsort -integer [dict keys $bands]] {
    foreach entry [lsort $direction -real -index 0 [dict get $bands $level]] {
      set members [lindex $entry 1 2]
      foreach member [lsort $direction -integer -index 2 $members] {
        lappend order {*}[lindex $member 0]
      }
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc restitch {chain flops} {
  set previous [chain_head $chain]
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [chain_tail $chain]
  $tail disconnect
  $tail connect $previous
  puts "Chain $chain: [llength $flops] flops"
}

# clk chains, strips cut at leaf boundaries
set core_chains [expr {$scan_chains - 1}]
set core_leaves [lsort -real -index {1 0} [leaves_of [concat {*}[lrange $chained 0 end-1]]]]
set total 0
foreach leaf $core_leaves {
  incr total [llength [lindex $leaf 2]]
}
set chain 0
set taken 0
set strip {}
foreach leaf $core_leaves {
  lappend strip $leaf
  incr taken [llength [lindex $leaf 2]]
  if {$taken >= ($chain + 1) * $total / double($core_chains) || $leaf eq [lindex $core_leaves end]} {
    restitch $chain [leaf_order $strip]
    set strip {}
    incr chain
  }
}
if {$chain != $core_chains} {
  error "clk leaves made $chain chains, not $core_chains"
}

# ring_clk chain
restitch $core_chains [leaf_order [leaves_of [lindex $chained end]]]

# Repair buffers of the old order that now drive nothing are taken out,
# the last of a string first.
set deleted 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $removed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr deleted
    set changed 1
  }
}
puts "Repair buffers taken out: $deleted"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The chains now end wherever their last leaf lies, so the new scan nets
# to the ports and between leaves are buffered like every other long net.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_scenes ordered

write_db $build/5_2_scan.odb
