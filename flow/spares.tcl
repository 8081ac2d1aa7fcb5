# ==============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ==============================================================================

# Sourced by the global placement stage once the cells have their places, so
# that the clusters can be put where the logic lies and the scan stage
# chains the spare flops like any register.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Cluster content
# ------------------------------------------------------------------------------

# Master and count. AO22 with an inverter stands for a multiplexer, which the
# kit lacks. The flop is the only spare on the clock tree.
set spare_gates {
  NAND2x1_ASAP7_75t_L  3
  NAND2x2_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   3
  NOR2x2_ASAP7_75t_L   1
  AND2x2_ASAP7_75t_L   2
  AND3x1_ASAP7_75t_L   2
  OR2x2_ASAP7_75t_L    2
  INVx2_ASAP7_75t_L    2
  INVx4_ASAP7_75t_L    1
  BUFx2_ASAP7_75t_L    1
  BUFx4_ASAP7_75t_L    2
  AOI22x1_ASAP7_75t_L  2
  OAI22x1_ASAP7_75t_L  2
  AO22x1_ASAP7_75t_L   2
  AO22x2_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
}

# A selector's decision logic is wide OR terms and AO22 selects. Built from
# spares, the class-7 change takes 19 OR2, 11 INV, 6 AO22, 3 NOR2 and one
# AND3 on each selector, so the two clusters of a selector's region hold
# that between them.
set selector_gates {
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   3
  AND2x2_ASAP7_75t_L   2
  AND3x1_ASAP7_75t_L   2
  OR2x2_ASAP7_75t_L    10
  INVx2_ASAP7_75t_L    6
  BUFx2_ASAP7_75t_L    1
  BUFx4_ASAP7_75t_L    2
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   4
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
}
set spare_flop     SDFHx1_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_hi_master  TIEHIx1_ASAP7_75t_L

# Each tie cell drives at most this many spare inputs. The high tie drives
# nothing until a change needs a constant one.
set tie_loads      24

# ------------------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc micron_box {box} {
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
               [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# A cluster keeps clear of a macro's halo and of the hold buffer strip in
# front of its pin edge. The reach is half a cluster's width.
set macro_clearance [expr {$macro_halo + $buffer_strip + 0.5}]
set cluster_reach   3.0

proc free_place {x y} {
  set margin [expr {$::macro_clearance + $::cluster_reach}]
  foreach macro $::macros {
    lassign [micron_box [$macro getBBox]] x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return [expr {$x > $::core_left + $margin && $x < $::core_right - $margin &&
                $y > $::core_bottom + $margin && $y < $::core_top - $margin}]
}

# The free place nearest to the wanted one, searched on a 1 um grid.
proc nearest_free {x y} {
  for {set radius 0} {$radius < 60} {incr radius} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      for {set dy -$radius} {$dy <= $radius} {incr dy} {
        if {max(abs($dx), abs($dy)) != $radius} {
          continue
        }
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[free_place $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "No free place for a spare cluster near $x $y"
}

set clusters {}

# Regular grid over the band of logic between the north and south macro
# rows. Logic beside the macros is at most half a row spacing away.
set band_bottom $core_bottom
set band_top    $core_top
foreach macro $macros {
  lassign [micron_box [$macro getBBox]] x0 y0 x1 y1
  if {abs($y0 - $core_bottom) < 0.5} {
    set band_bottom [expr {max($band_bottom, $y1)}]
  } elseif {abs($y1 - $core_top) < 0.5} {
    set band_top [expr {min($band_top, $y0)}]
  }
}
set grid_columns 5
set grid_rows    4
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $grid_columns}]
    set y [expr {$band_bottom + ($row + 0.5) * ($band_top - $band_bottom) / $grid_rows}]
    lappend clusters [list grid_${column}_$row {*}[nearest_free $x $y]]
  }
}

# Shaper loop: one cluster in front of the pin edge of each bucket memory and
# of the group memory, level with the middle of the edge, just past its
# hold buffer strip. These stand in the channels between macros, where the
# free place test is too strict, and the detailed placer legalizes them.
foreach macro $macros {
  set name [$macro getName]
  if {[regexp {g_bank\\?\[(\d)\\?\]\.u_bucket_mem} $name -> index]} {
    set key loop_b$index
  } elseif {[regexp {u_group_mem} $name]} {
    set key loop_g
  } else {
    continue
  }
  lassign [micron_box [$macro getBBox]] x0 y0 x1 y1
  if {[$macro getOrient] in {R0 MX}} {
    set x [expr {$x0 - $macro_clearance - $cluster_reach}]
  } else {
    set x [expr {$x1 + $macro_clearance + $cluster_reach}]
  }
  lappend clusters [list $key [expr {max($x, $core_left + $cluster_reach)}] [expr {($y0 + $y1) / 2}]]
}

# Release selectors: two clusters in each group's region, at the first and
# third quartile of its selector cells' columns, on their median row.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc quartile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int([llength $sorted] * $fraction)}]]
}
for {set group 0} {$group < 4} {incr group} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp "^g_group\\\\?\\\[$group\\\\?\\\]\\.u_release_group\\.u_selector\\." [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {[llength $xs] < 100} {
    error "Release group $group has [llength $xs] selector cells"
  }
  set y [median $ys]
  foreach {part fraction} {a 0.25 b 0.75} {
    lappend clusters [list select${group}_$part {*}[nearest_free [quartile $xs $fraction] $y]]
  }
}

# Parameter stage: two clusters among the registers of the residence and
# bucket limit sums, where a change to the limit terms lands.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![regexp {^u_param\.(product_limit|limit_rows|residence_limit|bucket_limit)} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
if {[llength $xs] < 32} {
  error "Found [llength $xs] registers of the parameter stage's limit sums"
}
set y [median $ys]
foreach {part fraction} {a 0.25 b 0.75} {
  lappend clusters [list param_$part {*}[nearest_free [quartile $xs $fraction] $y]]
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set scan_net  [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
  error "clk or scan_en has no net"
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "No master $name"
  }
  return $found
}

# Cells of a cluster stand in three rows, centred on its place, and the
# detailed placer legalizes them with the rest.
proc place_cells {cells x y} {
  set rows 3
  set widths {}
  foreach inst $cells {
    lappend widths [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  }
  set row_width [expr {[tcl::mathop::+ {*}$widths] / $rows}]
  set row 0
  set cursor 0.0
  foreach inst $cells width $widths {
    if {$cursor + $width > $row_width + 0.5 && $row < $rows - 1} {
      incr row
      set cursor 0.0
    }
    set px [expr {$x - $row_width / 2 + $cursor}]
    set py [expr {$y + ($row - 1) * $::row_height}]
    $inst setLocation [expr {round($px * $::dbu)}] [expr {round($py * $::dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
}

set spares {}
set spare_count 0
foreach cluster $clusters {
  lassign $cluster key x y
  set prefix spare_$key
  set cells {}
  set inputs {}

  set gates [expr {[string match select* $key] ? $selector_gates : $spare_gates}]
  foreach {name count} $gates {
    set type [string tolower [lindex [split $name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master $name] ${prefix}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend cells $inst
    }
  }

  set flop [odb::dbInst_create $block [master $spare_flop] ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_net
  [$flop findITerm SI] connect [odb::dbNet_create $block ${prefix}_flop_qn]
  [$flop findITerm QN] connect [$block findNet ${prefix}_flop_qn]
  lappend inputs [$flop findITerm D]
  lappend cells $flop

  # Low ties for every gate input and the flop's D. A net never takes the
  # name of a cell, because a written netlist would then declare it twice.
  set tie_count [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block [master $tie_low_master] ${prefix}_tielo_$tie]
    set net  [odb::dbNet_create $block ${prefix}_low_$tie]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst
  }
  lappend cells [odb::dbInst_create $block [master $tie_hi_master] ${prefix}_tiehi]

  place_cells $cells $x $y
  dict set spares $key [list $flop $cells]
  incr spare_count [llength $cells]
  puts [format "Spare cluster %-10s at %7.2f %7.2f: %d cells" $key $x $y [llength $cells]]
}

# Supplies first, because global_connect skips cells under dont_touch. The
# flop stays free, because a flop under dont_touch stops the tree builder.
global_connect
dict for {key cluster} $spares {
  lassign $cluster flop cells
  foreach inst $cells {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
}
puts "Spare cells: $spare_count in [llength $clusters] clusters"
