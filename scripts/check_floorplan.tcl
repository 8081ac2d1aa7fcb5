# ==============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ==============================================================================

source flow/open.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_place.odb"}]
read_db $database
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set passed 0
set failed 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ------------------------------------------------------------------------------
# Settings against the specification
# ------------------------------------------------------------------------------

set handle [open signoff/torne_ats.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

judge settings/utilization [expr {abs($utilization - 0.56) < 1e-6}] "flow sets $utilization"
judge settings/aspect [expr {abs($aspect - 1.5) < 1e-6}] "flow sets $aspect"
judge settings/top_layer [expr {$max_layer eq $top_layer}] "flow routes to $max_layer, limit $top_layer"
judge settings/tap_distance [expr {$tap_distance <= 25}] "taps every $tap_distance um"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set used 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set macro_boxes [$inst getName] [box_of $inst]
  }
}
set ratio [expr {$core_width / $core_height}]
set share [expr {$used / ($core_width * $core_height)}]
judge outline/aspect [expr {abs($ratio - 1.5) <= 0.05}] \
  [format "%.3f x %.3f um, %.3f" $core_width $core_height $ratio]
judge outline/utilization [expr {$share >= 0.54 && $share <= 0.62}] \
  [format "%.1f%% of the core" [expr {100 * $share}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

judge macros/count [expr {[dict size $macro_boxes] == 17}] "[dict size $macro_boxes] macros"

# North macros are flipped and flush with the top edge, south ones upright
# and flush with the bottom; an east-facing macro is mirrored.
set orientation_faults {}
set edge_faults {}
set facing_faults {}
set overlap_faults {}
dict for {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  set inst [$block findInst $name]
  set orient [$inst getOrient]
  set north [expr {abs($y1 - $core_top) < 0.1}]
  set south [expr {abs($y0 - $core_bottom) < 0.1}]
  if {!$north && !$south} {
    lappend edge_faults $name
    continue
  }
  if {($north && $orient ni {MX R180}) || ($south && $orient ni {R0 MY})} {
    lappend orientation_faults "$name $orient"
  }
  # The pin edge needs open space in front of it
  if {$orient in {R0 MX}} {
    set front [list [expr {$x0 - 6.0}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + 6.0}] $y1]
  }
  lassign $front f0 g0 f1 g1
  if {$f0 < $core_left - 1e-6 || $f1 > $core_right + 1e-6} {
    lappend facing_faults $name
  }
  dict for {other other_box} $macro_boxes {
    if {$other eq $name} continue
    lassign $other_box u0 v0 u1 v1
    if {$f0 < $u1 - 1e-6 && $u0 < $f1 - 1e-6 && $g0 < $v1 - 1e-6 && $v0 < $g1 - 1e-6} {
      lappend facing_faults "$name faces $other"
    }
    if {$x0 < $u1 - 1e-6 && $u0 < $x1 - 1e-6 && $y0 < $v1 - 1e-6 && $v0 < $y1 - 1e-6} {
      lappend overlap_faults "$name $other"
    }
  }
}
judge macros/edges [expr {![llength $edge_faults]}] "off the north and south edges: [llength $edge_faults] $edge_faults"
judge macros/orientation [expr {![llength $orientation_faults]}] "wrong: [llength $orientation_faults] $orientation_faults"
judge macros/pin_edges [expr {![llength $facing_faults]}] "blocked: [llength $facing_faults] $facing_faults"
judge macros/overlap [expr {![llength $overlap_faults]}] "overlapping: [llength $overlap_faults]"

# No cell but a tap lies within a macro's halo
set halo_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  dict for {name box} $macro_boxes {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 + $macro_halo - 1e-6 && $u0 - $macro_halo < $x1 - 1e-6 &&
        $y0 < $v1 + $macro_halo - 1e-6 && $v0 - $macro_halo < $y1 - 1e-6} {
      incr halo_faults
      break
    }
  }
}
judge macros/halo [expr {$halo_faults == 0}] "$halo_faults cells inside a $macro_halo um halo"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc macro_named {pattern} {
  dict for {name box} $::macro_boxes {
    if {[regexp $pattern [string map {\\ {}} $name]]} {
      return $box
    }
  }
  error "No macro matches $pattern"
}

set drop_west [lindex [macro_named {u_group_mem}] 2]
set drop_east [lindex [macro_named {g_ring\[2\]}] 0]
set south_west_end [lindex [macro_named {g_bank\[0\]\.u_param_mem}] 0]

set side_faults {}
set layer_faults {}
set band_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set layers {}
  set box {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
      set box [list [microns [$pin_box xMin]] [microns [$pin_box yMin]] \
                 [microns [$pin_box xMax]] [microns [$pin_box yMax]]]
    }
  }
  if {$type in {POWER GROUND}} {
    foreach layer [lsort -unique $layers] {
      if {$layer ni {M8 M9}} {
        lappend layer_faults "$name on $layer"
      }
    }
    continue
  }
  if {![llength $box]} {
    lappend side_faults "$name unplaced"
    continue
  }
  foreach layer $layers {
    if {$layer ni {M4 M5}} {
      lappend layer_faults "$name on $layer"
    }
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set die [$block getDieArea]
  if {$x0 <= [microns [$die xMin]] + 1e-6} {
    set side west
  } elseif {$x1 >= [microns [$die xMax]] - 1e-6} {
    set side east
  } elseif {$y0 <= [microns [$die yMin]] + 1e-6} {
    set side south
  } else {
    set side north
  }
  set ok 1
  switch -regexp -matchvar match -- $name {
    {^(clk|rst_n|desc_.*|time_now.*)$} {
      set ok [expr {$side eq "west"}]
    }
    {^rel(\d)_} {
      set ok [expr {$side eq "east"}]
      set group [lindex $match 1]
      dict lappend band_top $group $y
    }
    {^drop_} {
      set ok [expr {$side eq "north" && $x > $drop_west && $x < $drop_east}]
    }
    {^(ring_|scan_)} {
      set ok [expr {$side eq "south" && $x < $south_west_end}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend side_faults "$name $side"
  }
}
judge pins/sides [expr {![llength $side_faults]}] "misplaced: [llength $side_faults] [lrange $side_faults 0 9]"
judge pins/layers [expr {![llength $layer_faults]}] "off their layers: [llength $layer_faults] [lrange $layer_faults 0 9]"

# Release group 0 is at the top of the east edge and group 3 at the bottom
set order_ok 1
for {set group 1} {$group < 4} {incr group} {
  set above [tcl::mathfunc::min {*}[dict get $band_top [expr {$group - 1}]]]
  set below [tcl::mathfunc::max {*}[dict get $band_top $group]]
  if {$below >= $above} {
    set order_ok 0
  }
}
judge pins/release_order $order_ok "rel0 to rel3 from north to south"

# ------------------------------------------------------------------------------
# Release group placement
# ------------------------------------------------------------------------------

# Each release group's cells centre east of the west edge of its ring pair,
# in its own half of the core, and the groups stack from 0 at the top to 3
# at the bottom like their pins.
set sums {}
set counts {}
set centres {}
foreach inst [$block getInsts] {
  if {[regexp {^g_group\\?\[(\d)\\?\]\.} [$inst getName] -> group]} {
    lassign [box_of $inst] x0 y0 x1 y1
    dict incr counts $group
    dict set sums $group x [expr {[dict exists $sums $group x] ? [dict get $sums $group x] + ($x0 + $x1) / 2 : ($x0 + $x1) / 2}]
    dict set sums $group y [expr {[dict exists $sums $group y] ? [dict get $sums $group y] + ($y0 + $y1) / 2 : ($y0 + $y1) / 2}]
  }
}
set middle_y [expr {($core_bottom + $core_top) / 2}]
set group_faults {}
set previous_y $core_top
for {set group 0} {$group < 4} {incr group} {
  if {![dict exists $counts $group]} {
    lappend group_faults "group $group has no cells"
    continue
  }
  set x [expr {[dict get $sums $group x] / [dict get $counts $group]}]
  set y [expr {[dict get $sums $group y] / [dict get $counts $group]}]
  set ring_west [lindex [macro_named "g_ring\\\[[expr {2 * $group}]\\\]\\.u_ring_mem"] 0]
  set north [expr {$group < 2}]
  if {$x < $ring_west - 2 * $pin_channel} {
    lappend group_faults [format "group %d centre x %.1f west of %.1f" $group $x $ring_west]
  }
  if {($north && $y < $middle_y) || (!$north && $y > $middle_y) || $y > $previous_y} {
    lappend group_faults [format "group %d centre y %.1f" $group $y]
  }
  set previous_y $y
  lappend centres [format "%d at (%.0f, %.0f)" $group $x $y]
}
judge placement/release_groups [expr {![llength $group_faults]}] "centres [join $centres {, }]; faults: $group_faults"

# ------------------------------------------------------------------------------
# Selector headroom
# ------------------------------------------------------------------------------

# The order path is the combinational fan-in of visit_order_reg inside the
# selector, traced back to registers. Repair buffers between its cells carry
# no hierarchical name, so the search runs through them without counting them.
set headroom_limit 0.75
set headroom_reach 5.4
set windows {}
for {set group 0} {$group < 4} {incr group} {
  set prefix "g_group\\\[$group\\\].u_release_group.u_selector."
  set flop [$block findInst "${prefix}visit_order_reg"]
  if {$flop eq "NULL"} {
    judge headroom/group$group 0 "no ${prefix}visit_order_reg"
    continue
  }
  set path [list $flop]
  set nets [list [[$flop findITerm D] getNet]]
  set visited {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    if {[string first $prefix [$inst getName]] == 0} {
      lappend path $inst
    } elseif {![string match BUF* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lassign [box_of $flop] x0 y0 x1 y1
  foreach inst $path {
    lassign [box_of $inst] u0 v0 u1 v1
    set x0 [expr {min($x0, $u0)}]
    set y0 [expr {min($y0, $v0)}]
    set x1 [expr {max($x1, $u1)}]
    set y1 [expr {max($y1, $v1)}]
  }
  dict set windows $group box [list [expr {$x0 - $headroom_reach}] [expr {$y0 - $headroom_reach}] \
                                    [expr {$x1 + $headroom_reach}] [expr {$y1 + $headroom_reach}]]
  dict set windows $group cells [llength $path]
  dict set windows $group sites 0.0
  dict set windows $group used 0.0
}

proc overlap {low high other_low other_high} {
  return [expr {max(0.0, min($high, $other_high) - max($low, $other_low))}]
}

# Free sites are the rows inside the window less the macro halos, which the
# rows around a macro may or may not already leave out.
foreach row [$block getRows] {
  lassign [box_of $row] r0 s0 r1 s1
  dict for {group window} $windows {
    lassign [dict get $window box] w0 z0 w1 z1
    set height [overlap $s0 $s1 $z0 $z1]
    set left [expr {max($r0, $w0)}]
    set right [expr {min($r1, $w1)}]
    if {$height <= 0 || $right <= $left} continue
    set blocked {}
    dict for {name box} $macro_boxes {
      lassign $box m0 n0 m1 n1
      if {[overlap $s0 $s1 [expr {$n0 - $macro_halo}] [expr {$n1 + $macro_halo}]] > 0} {
        lappend blocked [list [expr {max($left, $m0 - $macro_halo)}] [expr {min($right, $m1 + $macro_halo)}]]
      }
    }
    set length [expr {$right - $left}]
    set reached $left
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span b0 b1
      set b0 [expr {max($b0, $reached)}]
      if {$b1 > $b0} {
        set length [expr {$length - ($b1 - $b0)}]
        set reached $b1
      }
    }
    dict set windows $group sites [expr {[dict get $windows $group sites] + $length * $height}]
  }
}

# Taps count as used area, fill cells do not
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  lassign [box_of $inst] u0 v0 u1 v1
  dict for {group window} $windows {
    lassign [dict get $window box] w0 z0 w1 z1
    set area [expr {[overlap $u0 $u1 $w0 $w1] * [overlap $v0 $v1 $z0 $z1]}]
    if {$area > 0} {
      dict set windows $group used [expr {[dict get $windows $group used] + $area}]
    }
  }
}

dict for {group window} $windows {
  set sites [dict get $window sites]
  set share [expr {$sites > 0 ? [dict get $window used] / $sites : 1.0}]
  judge headroom/group$group [expr {$share <= $headroom_limit}] \
    [format "%.1f%% of %.0f um2 within %.1f um of %d order path cells, limit %.0f%%" \
       [expr {100 * $share}] $sites $headroom_reach [dict get $window cells] [expr {100 * $headroom_limit}]]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set strap_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set strap_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
set missing {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $strap_layers $layer]} {
    lappend missing $layer
  }
}
judge grid/layers [expr {![llength $missing]}] "layers [lsort [dict keys $strap_layers]], missing $missing"

# ------------------------------------------------------------------------------
# Drop-in against the base revision
# ------------------------------------------------------------------------------

# A speed grade replaces the base revision in place, so it must keep the
# outline, macro places and the whole supply grid of CHECK_BASE_DB.
proc grid_shapes {some_block} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$some_block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set layer [[$sbox getBlockVia] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        lappend shapes [list $net_name $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[info exists ::env(CHECK_BASE_DB)]} {
  set base_db    [odb::dbDatabase_create]
  odb::read_db $base_db $::env(CHECK_BASE_DB)
  set base_block [[$base_db getChip] getBlock]

  set same_outline [expr {[box_list [$block getDieArea]] eq [box_list [$base_block getDieArea]] &&
                          [box_list [$block getCoreArea]] eq [box_list [$base_block getCoreArea]]}]
  judge dropin/outline $same_outline "die and core against $::env(CHECK_BASE_DB)"

  set macro_faults {}
  set base_macros 0
  foreach base_inst [$base_block getInsts] {
    if {![[$base_inst getMaster] isBlock]} {
      continue
    }
    incr base_macros
    set inst [$block findInst [$base_inst getName]]
    if {$inst eq "NULL" || [$inst getLocation] ne [$base_inst getLocation] ||
        [$inst getOrient] ne [$base_inst getOrient] ||
        [[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
      lappend macro_faults [$base_inst getName]
    }
  }
  judge dropin/macros [expr {$base_macros == 17 && ![llength $macro_faults]}] \
    "$base_macros base macros, [llength $macro_faults] moved or missing [lrange $macro_faults 0 4]"

  set shapes      [grid_shapes $block]
  set base_shapes [grid_shapes $base_block]
  judge dropin/grid [expr {$shapes eq $base_shapes}] \
    "[llength $shapes] supply shapes against [llength $base_shapes] in the base"
  odb::dbDatabase_destroy $base_db
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A scan enable pin reaches the scan_en port through buffers only
set scan_enable [$block findNet scan_en]
proc from_scan_enable {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    if {$net eq $::scan_enable} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}
set enable_nets {}
set scan_flops {}
set plain_flops {}
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [expr {$net ne "NULL" && [from_scan_enable $net]}]
    }
    if {![dict get $enable_nets $net]} {
      incr enable_faults
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
judge scan/replaced [expr {![llength $plain_flops]}] "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops"
judge scan/enable [expr {$enable_faults == 0}] "$enable_faults scan flops off scan_en"

set ring_flops {}
foreach inst [all_registers -clock ring_clk -cells] {
  dict set ring_flops [get_full_name $inst] 1
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    # Repair buffers may sit between two flops of a chain, so the search
    # runs through buffer trees.
    set nets [list $net]
    set inputs {}
    set ports {}
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
      set current [lindex $nets $index]
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend inputs $inst
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set net "NULL"
    if {[llength $inputs] > 1} {
      lappend chain_faults "chain $chain forks after $last"
    } elseif {[llength $inputs] == 1} {
      set flop [lindex $inputs 0]
      set name [$flop getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        lappend chain_faults "chain $chain revisits $name"
      } else {
        dict set scan_flops $name 1
        dict set clocks [expr {[dict exists $ring_flops [string map {\\ {}} $name]] ? "ring_clk" : "clk"}] 1
        set last $name
        incr length
        set net [[$flop findITerm QN] getNet]
      }
    } elseif {"scan_out\[$chain\]" ni $ports} {
      lappend chain_faults "chain $chain ends after $last without scan_out\[$chain\]"
    }
  }
  set expected [expr {$chain == $scan_chains - 1 ? "ring_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    lappend chain_faults "chain $chain on [dict keys $clocks]"
  }
  if {[string match *stage0_q_reg $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  lappend lengths $length
}
set loose 0
dict for {name visited} $scan_flops {
  if {!$visited} {
    incr loose
  }
}
judge scan/chains [expr {![llength $chain_faults]}] "$scan_chains chains: [llength $chain_faults] faults [lrange $chain_faults 0 4]"
judge scan/coverage [expr {$loose == 0}] "$loose scan flops in no chain"
set core_lengths [lrange $lengths 0 end-1]
judge scan/balance [expr {[tcl::mathfunc::max {*}$core_lengths] <= 1.1 * [tcl::mathfunc::min {*}$core_lengths]}] \
  "core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, ring chain [lindex $lengths end]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spares are named spare_CLUSTER_..., and a metal-only revision may use some.
# Unused gates have every input on a tie net and no output net. A spare flop
# shifts like any register, so the chain checks above cover it, and its clock
# must come from the tree.
set spare_revision [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "unused"}]
set spare_types {NAND2 NOR2 AND2 AND3 OR2 INV BUF AOI22 OAI22 AO22 XOR2|XNOR2 SDFH TIELO}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]}]
}

# A clock pin reaches the clk port through buffers, inverters and clock gates
proc from_clock_port {net} {
  set clock [[[ord::get_db_block] findBTerm clk] getNet]
  for {set hop 0} {$hop < 64} {incr hop} {
    if {$net eq $clock} {
      return 1
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return 0
}

set spare_area  0.0
set spare_cells 0
set spare_used  {}
set spare_faults {}
set clusters {}
set regions {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_((grid|loop|select|param)[0-9]?_(?:\d+_\d+|b\d|g|[ab]))_} $name -> cluster region]} {
    continue
  }
  set master [[$inst getMaster] getName]
  incr spare_cells
  set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  foreach type $spare_types {
    if {[regexp "^($type)x" $master]} {
      dict set clusters $cluster $type 1
    }
  }
  dict set regions $cluster $region
  if {[string match SDFH* $master]} {
    if {![from_clock_port [[$inst findITerm CLK] getNet]]} {
      lappend spare_faults "$name off the clock tree"
    }
    if {$spare_revision eq "unused" && ![tie_net [[$inst findITerm D] getNet]]} {
      lappend spare_faults "$name D not tied"
    }
    continue
  }
  if {[regexp {^TIE} $master]} {
    continue
  }
  set driven 0
  set free 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
    } elseif {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      incr free
    }
  }
  if {$driven} {
    lappend spare_used $name
  } elseif {$free} {
    lappend spare_faults "$name has $free inputs off a tie"
  }
}
if {$spare_revision eq "unused" && [llength $spare_used]} {
  lappend spare_faults "[llength $spare_used] spare gates drive a net: [lrange $spare_used 0 4]"
}

set incomplete {}
set region_counts {}
dict for {cluster types} $clusters {
  dict incr region_counts [dict get $regions $cluster]
  foreach type $spare_types {
    if {![dict exists $types $type]} {
      lappend incomplete "$cluster lacks $type"
    }
  }
}
# Fill, taps and macros are not counted among the cells.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
      && [$master getName] ne $tap_master} {
    incr logic_cells
  }
}
set logic_cells [expr {$logic_cells - $spare_cells}]
set spare_share [expr {double($spare_cells) / $logic_cells}]
judge spares/clusters [expr {![llength $incomplete] && [dict size $clusters] > 0}] \
  "[dict size $clusters] clusters by region: $region_counts; [llength $incomplete] incomplete [lrange $incomplete 0 4]"
judge spares/size [expr {$spare_share >= 0.015 && $spare_share <= 0.025}] \
  [format "%d spare cells, %.2f%% of the other %d cells" $spare_cells [expr {100 * $spare_share}] $logic_cells]
judge spares/connections [expr {![llength $spare_faults]}] \
  "$spare_revision revision, [llength $spare_used] gates used, [llength $spare_faults] faults [lrange $spare_faults 0 4]"

set core_area [expr {$core_width * $core_height}]
puts [format "Utilization %.1f%% of the core with spares, %.1f%% without" \
  [expr {100 * $used / $core_area}] [expr {100 * ($used - $spare_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
