# ==============================================================================
# floorplan.tcl
# Scan flops, outline, macros, taps and pins
# ==============================================================================

source flow/open.tcl

read_verilog $build/1_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Scan flop replacement
# ------------------------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# as its scan twin under the same name. SI is looped back to the flop's own
# QN until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name   [$inst getName]
  set twin   [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan   [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}
puts "Scan flops: $replaced"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A tap of two sites in every tap distance of each row adds to the cells.
set site_width  0.054
set tap_share   [expr {2 * $site_width / $tap_distance}]
set core_area   [expr {($cell_area * (1 + $tap_share) + $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]

# A speed grade drops in for the base revision, so it takes the base
# revision's core from that floorplan and never sizes its own.
if {[info exists ::env(FLOW_OUTLINE)]} {
  set outline_db [odb::dbDatabase_create]
  odb::read_db $outline_db $::env(FLOW_OUTLINE)
  set outline_block [[$outline_db getChip] getBlock]
  set outline_dbu   [$outline_block getDefUnits]
  set outline_core  [$outline_block getCoreArea]
  set core_width  [expr {[$outline_core dx] / double($outline_dbu)}]
  set core_height [expr {[$outline_core dy] / double($outline_dbu)}]
  odb::dbDatabase_destroy $outline_db
  puts "Outline from $::env(FLOW_OUTLINE)"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros are found by master and by the index in their instance path.
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  if {[regexp {g_bank\\?\[(\d)\\?\]\.u_param_mem} $name -> index]} {
    dict set macros P$index $inst
  } elseif {[regexp {g_bank\\?\[(\d)\\?\]\.u_bucket_mem} $name -> index]} {
    dict set macros B$index $inst
  } elseif {[regexp {u_group_mem} $name]} {
    dict set macros G $inst
  } elseif {[regexp {g_ring\\?\[(\d)\\?\]\.u_ring_mem} $name -> index]} {
    dict set macros R$index $inst
  } else {
    error "Macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $macros] != 17} {
  error "Found [dict size $macros] of the 17 macros"
}

proc macro_width {key} {
  return [expr {[[[dict get $::macros $key] getMaster] getWidth] / double($::dbu)}]
}
proc macro_height {key} {
  return [expr {[[[dict get $::macros $key] getMaster] getHeight] / double($::dbu)}]
}

# Each row is a list of entries from west to east. A number is a gap in
# channel widths, and every gap faces pin edges. Two pin edges share one and
# a half channels. Pins are on the left edge, so a macro that faces east is
# mirrored, and north macros are also flipped so that their clock pins face
# the core. The middle gap takes what is left.
set north {1 {B0 west} {B1 east} 1.5 {B2 west} {B3 east} 1.5 {G west} middle \
             {R2 west} {R3 east} 1.5 {R0 west} {R1 east}}
set south {1.5 {P0 west} {P1 east} 1.5 {P2 west} {P3 east} middle \
             {R4 west} {R5 east} 1.5 {R6 west} {R7 east}}

proc place_row {row side} {
  global core_left core_right core_top core_bottom east_channel pin_channel
  set span [expr {$core_right - $east_channel - $core_left}]
  set units 1.5
  set widths 0.0
  foreach entry $row {
    if {[string is double $entry]} {
      set units [expr {$units + $entry}]
    } elseif {$entry ne "middle"} {
      set widths [expr {$widths + [macro_width [lindex $entry 0]]}]
    }
  }
  set channel [expr {min($pin_channel, ($span - $widths) / $units)}]
  if {$channel < 6.0} {
    error [format "The %s row leaves channels of %.1f um" $side $channel]
  }
  set free [expr {$span - $widths - ($units - 1.5) * $channel}]
  puts [format "The %s row has channels of %.1f um and a middle gap of %.1f um" \
    $side $channel $free]
  set x $core_left
  foreach entry $row {
    if {[string is double $entry]} {
      set x [expr {$x + $entry * $channel}]
      continue
    }
    if {$entry eq "middle"} {
      dict set ::middle $side [list $x [expr {$x + $free}]]
      set x [expr {$x + $free}]
      continue
    }
    lassign $entry key facing
    set height [macro_height $key]
    if {$side eq "north"} {
      set y [expr {$core_top - $height}]
      set orient [expr {$facing eq "west" ? "MX" : "R180"}]
    } else {
      set y $core_bottom
      set orient [expr {$facing eq "west" ? "R0" : "MY"}]
    }
    # place_macro puts the pins on track, which can lift a north macro a few
    # nanometres past the core edge, so it is stepped down by one M4 pitch.
    set inst [dict get $::macros $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    if {[[$inst getBBox] yMax] > round($core_top * $::dbu)} {
      lassign [$inst getLocation] left bottom
      $inst setPlacementStatus PLACED
      $inst setLocation $left [expr {$bottom - 48}]
      $inst setPlacementStatus LOCKED
    }
    set x [expr {$x + [macro_width $key]}]
  }
}

set middle {}
place_row $north north
place_row $south south

proc macro_box {key} {
  set box [[dict get $::macros $key] getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
               [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Macros must lie inside the core and overlap nothing.
set keys [lsort [dict keys $macros]]
foreach key $keys {
  lassign [macro_box $key] x0 y0 x1 y1
  if {$x0 < $core_left - 1e-6 || $x1 > $core_right + 1e-6 ||
      $y0 < $core_bottom - 1e-6 || $y1 > $core_top + 1e-6} {
    error "Macro $key lies outside the core"
  }
  foreach other $keys {
    if {$other eq $key} continue
    lassign [macro_box $other] u0 v0 u1 v1
    if {$x0 < $u1 - 1e-6 && $u0 < $x1 - 1e-6 && $y0 < $v1 - 1e-6 && $v0 < $y1 - 1e-6} {
      error "Macros $key and $other overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Taps and rows
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

# ------------------------------------------------------------------------------
# Hold buffer channels
# ------------------------------------------------------------------------------

# A soft blockage in front of every macro pin edge keeps logic out and lets
# the hold buffers of the macro inputs in later. Partial blockages are not
# used, because global placement fills them with site-sized dummy cells.
dict for {key inst} $macros {
  lassign [macro_box $key] x0 y0 x1 y1
  if {[$inst getOrient] in {R0 MX}} {
    set box [list [expr {$x0 - $macro_halo - $buffer_strip}] $y0 [expr {$x0 - $macro_halo}] $y1]
  } else {
    set box [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $buffer_strip}] $y1]
  }
  create_blockage -region $box -soft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "No port matches $patterns"
  }
  return $names
}

set_io_pin_constraint -region left:* \
  -pin_names [ports {clk rst_n desc_valid desc_ready desc_data* time_now*}]

# Release group 0 takes the top of the east edge, down to halfway between
# its ring row and the middle of the core, group 3 the bottom, and groups 1
# and 2 the middle bands.
set middle_y    [expr {($core_bottom + $core_top) / 2}]
set north_cut   [expr {[lindex [macro_box R0] 1] - $pin_channel}]
set south_cut   [expr {[lindex [macro_box R7] 3] + $pin_channel}]
set north_split [expr {($middle_y + $north_cut) / 2}]
set south_split [expr {($middle_y + $south_cut) / 2}]
set east_bands [list \
  0 [list $north_split $core_top] \
  1 [list $middle_y $north_split] \
  2 [list $south_split $middle_y] \
  3 [list $core_bottom $south_split]]
dict for {group band} $east_bands {
  lassign $band y0 y1
  set_io_pin_constraint -region right:[expr {$y0 + 1}]-[expr {$y1 - 1}] \
    -pin_names [ports [list rel${group}_*]]
}

lassign [dict get $middle north] x0 x1
set_io_pin_constraint -region top:[expr {$x0 + $pin_channel}]-[expr {$x1 - 1}] \
  -pin_names [ports {drop_*}]

set south_west_end [expr {[lindex [macro_box P0] 0] - $macro_halo}]
set_io_pin_constraint -region bottom:[expr {$core_left + 1}]-$south_west_end \
  -pin_names [ports {ring_* scan_*}]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 \
  -min_distance_in_tracks -corner_avoidance 2

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Utilization %.1f%% of a %.3f x %.3f um core" \
  [expr {100 * $placed_area / ($core_width * $core_height)}] $core_width $core_height]

write_db $build/2_floorplan.odb
