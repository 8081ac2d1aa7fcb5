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
# {rect LAYER X1 Y1 X2 Y2 TEXT}, RECT patches as {patch LAYER X1 Y1 X2 Y2 TEXT}
# and vias as {via VIA X Y TEXT}, where TEXT is the shape as a DEF statement
# of its own, or empty under a non-default rule. The decoder gives no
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
          set next_text "( $x $y )"
        } else {
          set next [$decoder getPoint_ext]
          set next_text "( [join $next] )"
        }
        if {[llength $point] && [lrange $point 0 1] ne [lrange $next 0 1]} {
          set text ""
          if {$rule eq "NULL"} {
            set text "[$layer getName] $point_text $next_text"
          }
          lappend shapes [list {*}[segment_box $layer $width $point $next] $text]
        }
        set point $next
        set point_text $next_text
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $point x y
        set text ""
        if {$rule eq "NULL"} {
          set text "[$layer getName] ( $x $y ) [$via getName]"
        }
        lappend shapes [list via $via $x $y $text]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set point [list $x $y [expr {[layer_width $layer $rule] / 2}]]
        set point_text "( $x $y )"
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lassign $point x y
        set offsets {}
        foreach word {0 1 2 3} {
          lappend offsets [$wire getData [expr {$index + $word}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        set text ""
        if {$rule eq "NULL"} {
          set text "[$layer getName] ( $x $y ) RECT ( $dx1 $dy1 $dx2 $dy2 )"
        }
        lappend shapes [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                          [expr {$x + $dx2}] [expr {$y + $dy2}] $text]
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

# Every changed net keeps its old wiring, less every shape on M1 to M4 that
# lands on a pin it has lost and the dead ends left behind. Each shape of a
# path is trimmed on its own, so a path that runs on past a lost pin is
# split there. The kept wiring becomes one pin of the net in this session,
# and only the pins it has gained are routed to it, so that unchanged pins
# keep their vias and M1, and V4 to M9 stay as they were. A net left
# without wiring is routed from its pins.
proc trim_plan {net paths foreign} {
  global held_layers
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list iterm $iterm [iterm_boxes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list bterm $bterm [bterm_boxes $bterm]]
  }

  # Shapes
  set count 0
  set path_count [llength $paths]
  for {set i 0} {$i < $path_count} {incr i} {
    set path_shapes($i) {}
    foreach shape [lindex $paths $i] {
      set owner($count) $i
      set text($count) [lindex $shape end]
      set boxes($count) [shape_boxes $shape]
      set patch($count) [expr {[lindex $shape 0] eq "patch"}]
      set upper($count) 0
      foreach box $boxes($count) {
        if {[lindex $box 0] in $held_layers} {
          set upper($count) 1
        }
      }
      set touched($count) {}
      for {set p 0} {$p < [llength $pins]} {incr p} {
        if {[boxes_touch $boxes($count) [lindex $pins $p 2]]} {
          lappend touched($count) $p
        }
      }
      set neighbours($count) {}
      lappend path_shapes($i) $count
      incr count
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch $boxes($i) $boxes($j)]} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }

  # Shapes on lost pins. The base wiring touched no pin of another net, so
  # a shape on a pin that is now elsewhere was on a pin the net lost.
  for {set i 0} {$i < $count} {incr i} {
    set alive($i) 1
    foreach pin $foreign {
      lassign $pin label pin_boxes
      if {[boxes_touch $boxes($i) $pin_boxes]} {
        if {$upper($i)} {
          error "[$net getName]: a shape on lost pin $label reaches V4 or above"
        }
        set alive($i) 0
      }
    }
  }

  # Dead ends. Only shapes next to a removed one are candidates, and a
  # shape goes when its remaining neighbours still touch each other without
  # it. Stubs that overlap at a junction then go one after the other,
  # where a count of branches keeps both. Patches fill notches of the wire
  # beside them, so they neither count as a branch nor go before that wire
  # does.
  set trimming 1
  while {$trimming} {
    set trimming 0
    for {set i 0} {$i < $count} {incr i} {
      if {!$alive($i) || $upper($i) || [llength $touched($i)]} {
        continue
      }
      set frontier 0
      set others {}
      foreach j $neighbours($i) {
        if {!$alive($j)} {
          set frontier 1
        } elseif {!$patch($j)} {
          lappend others $j
        }
      }
      if {!$frontier} {
        continue
      }
      if {$patch($i)} {
        set dead [expr {![llength $others]}]
      } else {
        set linked [lrange $others 0 0]
        set queue $linked
        while {[llength $queue]} {
          set j [lindex $queue 0]
          set queue [lrange $queue 1 end]
          foreach k $neighbours($j) {
            if {$k in $others && $k ni $linked} {
              lappend linked $k
              lappend queue $k
            }
          }
        }
        set dead [expr {[llength $linked] == [llength $others]}]
      }
      if {$dead} {
        set alive($i) 0
        set trimming 1
      }
    }
  }

  # The kept wiring must stay in one piece
  set kept_shapes {}
  for {set i 0} {$i < $count} {incr i} {
    if {$alive($i)} {
      lappend kept_shapes $i
    }
  }
  if {[llength $kept_shapes]} {
    set reached([lindex $kept_shapes 0]) 1
    set queue [list [lindex $kept_shapes 0]]
    while {[llength $queue]} {
      set i [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set links $neighbours($i)
      foreach j $kept_shapes {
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
    if {[array size reached] != [llength $kept_shapes]} {
      error "[$net getName]: trimmed wiring falls into pieces"
    }
  }

  # Paths kept whole keep their DEF text, and the kept shapes of a split
  # path each become a statement of their own.
  set kept {}
  set pieces {}
  for {set i 0} {$i < $path_count} {incr i} {
    set alive_shapes {}
    foreach k $path_shapes($i) {
      if {$alive($k)} {
        lappend alive_shapes $k
      }
    }
    if {[llength $alive_shapes] == [llength $path_shapes($i)]} {
      lappend kept $i
      continue
    }
    foreach k $alive_shapes {
      if {$text($k) eq ""} {
        error "[$net getName]: path $i under a non-default rule would be split"
      }
      lappend pieces $text($k)
    }
  }

  set joined {}
  foreach i $kept_shapes {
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
  foreach i $kept_shapes {
    lappend kept_boxes {*}$boxes($i)
  }
  return [list $kept $pieces $old_pins $new_pins $kept_boxes]
}

# Pins that a changed net may have lost are now on another changed net
set foreign {}
set seen [dict create]
foreach net $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach other [$inst getITerms] {
      if {[$other getSigType] in {POWER GROUND}} {
        continue
      }
      set other_net [$other getNet]
      set owner [expr {$other_net eq "NULL" ? "" : [$other_net getName]}]
      lappend foreign [list $owner [$inst getName]/[[$other getMTerm] getName] [iterm_boxes $other]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend foreign [list [$net getName] [$bterm getName] [bterm_boxes $bterm]]
  }
}

set keep_file $work/metal_keep.txt
set keep [open $keep_file w]
set routed_whole 0
set branched     0
set trimmed      0
set kept_pins    0
foreach net $changed {
  set name [$net getName]
  set wire [$net getWire]
  set paths {}
  set kept {}
  set pieces {}
  if {$wire ne "NULL"} {
    set paths [wire_paths $wire]
    set lost_pins {}
    foreach pin $foreign {
      lassign $pin owner label boxes
      if {$owner ne $name} {
        lappend lost_pins [list $label $boxes]
      }
    }
    lassign [trim_plan $net $paths $lost_pins] kept pieces old_pins new_pins kept_boxes
    odb::dbWire_destroy $wire

    # A net that only lost pins, such as a spare tie net, is routed again
    # from its pins, because its kept wiring can lie over a spare pin that
    # a new net must reach. Its old wiring must lie below V4.
    if {![llength $new_pins]} {
      foreach path $paths {
        foreach box [path_boxes $path] {
          if {[lindex $box 0] in $held_layers} {
            error "$name: wiring on [lindex $box 0] of a net that only lost pins"
          }
        }
      }
      set kept {}
      set pieces {}
    }
  }

  if {![llength $kept] && ![llength $pieces]} {
    puts $keep "$name whole [llength $paths]"
    puts "$name: routed from its pins"
    incr routed_whole
    continue
  }

  puts $keep "$name kept [llength $paths] $kept"
  foreach piece $pieces {
    puts $keep "$name piece $piece"
  }
  puts "$name: [llength $kept] of [llength $paths] paths kept, [llength $pieces] split pieces,\
        [llength $new_pins] new pins"
  foreach pin $old_pins {
    lassign $pin kind term
    $term disconnect
  }

  # Kept wiring as one pin of the net. A net with nothing to route gets it
  # too, because the router must see that wiring as metal of its own net.
  set bterm [odb::dbBTerm_create $net metal_kept_$kept_pins]
  incr kept_pins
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
  if {[llength $new_pins]} {
    incr branched
  } else {
    incr trimmed
  }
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
