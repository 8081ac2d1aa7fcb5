# ==============================================================================
# metal_route.tcl
# Metal-only route of changed nets on M2 to M4
# ==============================================================================

source flow/settings.tcl
set_thread_count 4

# The patched DEF keeps the changed nets' old wiring, because what is left
# of it after the trim below stays in the result.
set def_in   $::env(METAL_DEF_IN)
set net_list $::env(METAL_NETS)
set def_out  $::env(METAL_DEF_OUT)
set work     [file dirname [file normalize $def_out]]

# The scratch session reads the DEF, because making nets special in a
# session read from the database crashes.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_in

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set handle [open $net_list]
set changed {}
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Changed net $name is not in $def_in"
  }
  lappend changed $net
}
close $handle
if {![llength $changed]} {
  error "$net_list names no net"
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------

# Layers whose wiring never changes
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}

proc layer_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

proc segment_box {layer width from to} {
  lassign $from x1 y1 extension1
  lassign $to x2 y2 extension2
  set half [expr {$width / 2}]
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
  }
  if {$y1 == $y2} {
    return [list rect $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] \
              [expr {$x2 + $extension2}] [expr {$y2 + $half}]]
  }
  return [list rect $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] \
            [expr {$x2 + $half}] [expr {$y2 + $extension2}]]
}

# Paths of a wire in DEF order, one list of shapes each: segments as
# {rect LAYER X1 Y1 X2 Y2}, RECT patches as {patch LAYER X1 Y1 X2 Y2} and
# vias as {via VIA X Y}. The decoder gives no
# RECT operands in Tcl, so those are read from the wire's data words.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set shapes {}
  set started 0
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        if {$started} {
          lappend paths $shapes
        }
        set started 1
        set shapes {}
        set layer [$decoder getLayer]
        set rule NULL
        set point {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set width [layer_width $layer $rule]
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set next [list $x $y [expr {$width / 2}]]
        } else {
          set next [$decoder getPoint_ext]
        }
        if {[llength $point] && [lrange $point 0 1] ne [lrange $next 0 1]} {
          lappend shapes [segment_box $layer $width $point $next]
        }
        set point $next
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $point x y
        lappend shapes [list via $via $x $y]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set point [list $x $y [expr {[layer_width $layer $rule] / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lassign $point x y
        set offsets {}
        foreach word {0 1 2 3} {
          lappend offsets [$wire getData [expr {$index + $word}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        lappend shapes [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
      }
  }
  if {$started} {
    lappend paths $shapes
  }
  return $paths
}

# Boxes of a shape as {LAYERNAME X1 Y1 X2 Y2}
proc shape_boxes {shape} {
  if {[lindex $shape 0] ne "via"} {
    lassign $shape kind layer x1 y1 x2 y2
    return [list [list [$layer getName] $x1 $y1 $x2 $y2]]
  }
  lassign $shape kind via x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
                     [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                     [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc path_boxes {path} {
  set boxes {}
  foreach shape $path {
    lappend boxes {*}[shape_boxes $shape]
  }
  return $boxes
}

proc boxes_touch {boxes others} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach other $others {
      lassign $other layer_other u1 v1 u2 v2
      if {$layer eq $layer_other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

proc iterm_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every changed net keeps its old wiring, less the dangling ends on M1 to M4
# that led to pins it has lost. The kept wiring becomes one pin of the net
# in this session, and only the pins it has gained are routed to it, so
# that unchanged pins keep their vias and M1, and V4 to M9 stay as they
# were. A net left without wiring is routed from its pins.
proc trim_plan {net paths} {
  global held_layers
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list iterm $iterm [iterm_boxes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list bterm $bterm [bterm_boxes $bterm]]
  }

  set count [llength $paths]
  for {set i 0} {$i < $count} {incr i} {
    set boxes($i) [path_boxes [lindex $paths $i]]
    set patch($i) 1
    foreach shape [lindex $paths $i] {
      if {[lindex $shape 0] ne "patch"} {
        set patch($i) 0
      }
    }
    set upper($i) 0
    set bottom_boxes {}
    foreach box $boxes($i) {
      set layer [lindex $box 0]
      if {$layer in $held_layers} {
        set upper($i) 1
      }
      if {$layer eq "M1"} {
        lappend bottom_boxes $box
      }
    }
    set touched($i) {}
    for {set p 0} {$p < [llength $pins]} {incr p} {
      if {[boxes_touch $boxes($i) [lindex $pins $p 2]]} {
        lappend touched($i) $p
      }
    }
    # M1 that reaches no pin of the net was on a pin that left it
    set lost($i) 0
    foreach box $bottom_boxes {
      set reaches 0
      foreach pin $pins {
        if {[boxes_touch [list $box] [lindex $pin 2]]} {
          set reaches 1
        }
      }
      if {!$reaches} {
        set lost($i) 1
      }
    }
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch $boxes($i) $boxes($j)]} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }

  # Trim. Patches fill notches of the wire beside them, so they neither
  # count as a branch nor go before that wire does.
  for {set i 0} {$i < $count} {incr i} {
    set alive($i) 1
    if {$lost($i)} {
      if {$upper($i)} {
        error "[$net getName]: path $i on a removed pin reaches V4 or above"
      }
      set alive($i) 0
    }
  }
  set trimming 1
  while {$trimming} {
    set trimming 0
    for {set i 0} {$i < $count} {incr i} {
      if {!$alive($i) || $upper($i) || [llength $touched($i)]} {
        continue
      }
      set degree 0
      foreach j $neighbours($i) {
        if {!$patch($j)} {
          incr degree $alive($j)
        }
      }
      if {$degree <= !$patch($i)} {
        set alive($i) 0
        set trimming 1
      }
    }
  }

  # The kept wiring must stay in one piece
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {$alive($i)} {
      lappend kept $i
    }
  }
  if {[llength $kept]} {
    set reached([lindex $kept 0]) 1
    set queue [list [lindex $kept 0]]
    while {[llength $queue]} {
      set i [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set links $neighbours($i)
      foreach j $kept {
        foreach p $touched($i) {
          if {$p in $touched($j)} {
            lappend links $j
          }
        }
      }
      foreach j $links {
        if {$alive($j) && ![info exists reached($j)]} {
          set reached($j) 1
          lappend queue $j
        }
      }
    }
    if {[array size reached] != [llength $kept]} {
      error "[$net getName]: trimmed wiring falls into pieces"
    }
  }

  set joined {}
  foreach i $kept {
    foreach p $touched($i) {
      if {$p ni $joined} {
        lappend joined $p
      }
    }
  }
  set old_pins {}
  set new_pins {}
  for {set p 0} {$p < [llength $pins]} {incr p} {
    if {$p in $joined} {
      lappend old_pins [lindex $pins $p]
    } else {
      lappend new_pins [lindex $pins $p]
    }
  }
  set kept_boxes {}
  foreach i $kept {
    lappend kept_boxes {*}$boxes($i)
  }
  return [list $kept $old_pins $new_pins $kept_boxes]
}

set keep_file $work/metal_keep.txt
set keep [open $keep_file w]
set routed_whole 0
set branched     0
set trimmed      0
foreach net $changed {
  set name [$net getName]
  set wire [$net getWire]
  set paths {}
  set kept {}
  if {$wire ne "NULL"} {
    set paths [wire_paths $wire]
    lassign [trim_plan $net $paths] kept old_pins new_pins kept_boxes
    odb::dbWire_destroy $wire
  }

  if {![llength $kept]} {
    puts $keep "$name whole [llength $paths]"
    puts "$name: routed from its pins"
    incr routed_whole
    continue
  }

  puts $keep "$name kept [llength $paths] $kept"
  puts "$name: [llength $kept] of [llength $paths] paths kept, [llength $new_pins] new pins"
  foreach pin $old_pins {
    lassign $pin kind term
    $term disconnect
  }
  if {![llength $new_pins]} {
    incr trimmed
    continue
  }

  # Kept wiring as one pin of the net
  set bterm [odb::dbBTerm_create $net metal_kept_$branched]
  $bterm setIoType INOUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept_boxes {
    lassign $box layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] eq "ROUTING"} {
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    }
  }
  $bpin setPlacementStatus PLACED
  incr branched
}
close $keep
puts "Changed nets: [llength $changed] ($routed_whole routed whole, $branched branched, $trimmed trimmed only)"

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every other routed net becomes special, with its shapes as special wires,
# so that the router treats them as fixed metal of their own nets.
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach path [wire_paths $wire] {
    foreach shape $path {
      if {[lindex $shape 0] ne "via"} {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Nets held as special wiring: $held"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M4 -clock M2-M4
pin_access
global_route -verbose

set report $work/metal_route_drc.rpt
detailed_route -output_drc $report -verbose 1

set handle [open $report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "Router markers on the changed nets: $markers"
if {$markers} {
  error "$markers router markers remain, see $report"
}

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

set scratch_def $work/metal_scratch.def
write_def $scratch_def
exec python3 flow/metal_splice.py $def_in $scratch_def $keep_file $def_out >@ stdout
