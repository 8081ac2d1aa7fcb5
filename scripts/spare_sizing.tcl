# ==============================================================================
# spare_sizing.tcl
# Spare cells taken by the sizing cases
# ==============================================================================

set_thread_count 2

set case_folder tests/cases/spares
set database    build/flow/4_place.odb
if {[info exists ::env(SPARE_DB)]} {
  set database $::env(SPARE_DB)
}
set cases [list $case_folder/class7.txt $case_folder/residence.txt]
if {[info exists ::env(SPARE_CASES)]} {
  set cases $::env(SPARE_CASES)
}

# ------------------------------------------------------------------------------
# Library cells as spare types
# ------------------------------------------------------------------------------

# Each library function becomes the fewest spare gates that give it exactly.
# Pin names are the library cell's, Y is its output and t an internal net.
# A spare input that is not listed stays on its low tie, and an AO22 with
# both inputs of a pair on one net gives a single-input OR term.
set decompositions {
  INV    {{inv   Y A}}
  BUF    {{buf   Y A}}
  NAND2  {{nand2 Y A B}}
  NOR2   {{nor2  Y A B}}
  AND2   {{and2  Y A B}}
  AND3   {{and3  Y A B C}}
  OR2    {{or2   Y A B}}
  XOR2   {{xor2  Y A B}}
  XNOR2  {{xnor2 Y A B}}
  AO22   {{ao22  Y A1 A2 B1 B2}}
  AOI22  {{aoi22 Y A1 A2 B1 B2}}
  OAI22  {{oai22 Y A1 A2 B1 B2}}
  AO21   {{ao22  Y A1 A2 B B}}
  AOI21  {{aoi22 Y A1 A2 B B}}
  OR3    {{or2   t A B} {or2  Y t C}}
  NOR3   {{or2   t A B} {nor2 Y t C}}
  AO221  {{ao22  t A1 A2 B1 B2} {or2  Y t C}}
  AOI221 {{ao22  t A1 A2 B1 B2} {nor2 Y t C}}
  AOI211 {{ao22  t A1 A2 B B}   {nor2 Y t C}}
  OA211  {{or2   t A1 A2}       {and3 Y t B C}}
}

# ------------------------------------------------------------------------------
# Class-7 case from the patch list
# ------------------------------------------------------------------------------

# A net made by repair (netNNNN) can be numbered differently in another
# placement, so it is named by one of its synthesized loads in the base that
# the patch was made on, read from the block listing beside the patch list.
if {[info exists ::env(SPARE_PATCH)]} {
  set handle [open $::env(SPARE_PATCH)]
  set edits [split [string trim [read $handle]] \n]
  close $handle

  set repair_nets {}
  foreach edit $edits {
    if {[lindex $edit 0] eq "pin" && [lindex $edit 3] eq "old" && [regexp {^net\d+$} [lindex $edit 4]]} {
      dict set repair_nets [lindex $edit 4] {}
    }
  }
  set listing [file join [file dirname $::env(SPARE_PATCH)] eco_tc7_block.txt]
  set handle [open $listing]
  while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      i {
        set inst [lindex $fields 1]
      }
      p {
        lassign $fields - pin net
        if {[dict exists $repair_nets $net] && ![llength [dict get $repair_nets $net]] &&
            [regexp {\._\d+_$} $inst] && $pin ni {Y QN Q}} {
          dict set repair_nets $net $inst/$pin
        }
      }
    }
  }
  close $handle

  set cells {}
  set connections {}
  set sinks {}
  foreach edit $edits {
    switch [lindex $edit 0] {
      cell {
        lassign $edit - name master origin
        # The patch is written selector by selector, so a cell without a
        # selector in its origin belongs to the one before it.
        if {[regexp {g_group\\?\[(\d)\\?\]} $origin -> group]} {
          set part selector$group
        }
        regexp {^([A-Z0-9]+)x[0-9p]+_} $master -> function
        dict set cells $name [list $function $part]
      }
      pin {
        lassign $edit - name pin kind net
        if {$kind eq "new"} {
          set token new:$net
        } elseif {[dict exists $repair_nets $net] && [llength [dict get $repair_nets $net]]} {
          set token tap:[dict get $repair_nets $net]
        } else {
          set token net:$net
        }
        dict set connections $name $pin $token
      }
      register {
        lassign $edit - name pin kind net
        lappend sinks [list pin new:$net $name/$pin]
      }
    }
  }

  set output $case_folder/class7.txt
  if {[info exists ::env(SPARE_PATCH_CASE)]} {
    set output $::env(SPARE_PATCH_CASE)
  }
  set handle [open $output w]
  set rule "# [string repeat = 78]"
  puts $handle $rule
  puts $handle "# [file tail $output]"
  puts $handle "# Class-7 override as spare gates, written by scripts/spare_sizing.tcl"
  puts $handle $rule
  dict for {name cell} $cells {
    lassign $cell function part
    if {![dict exists $decompositions $function]} {
      error "No spare decomposition of $function ($name)"
    }
    set pins [dict get $connections $name]
    dict set pins t new:$name.t
    set index 0
    foreach gate [dict get $decompositions $function] {
      set tokens {}
      foreach symbol [lrange $gate 1 end] {
        lappend tokens [dict get $pins $symbol]
      }
      puts $handle [list gate $name.$index [lindex $gate 0] $part {*}$tokens]
      incr index
    }
  }
  foreach sink $sinks {
    puts $handle $sink
  }
  close $handle
  puts "Wrote $output from $::env(SPARE_PATCH)"
}

# ------------------------------------------------------------------------------
# Spares of the base
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

set spares {}
set stock {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+)x\d+_\d+$} [$inst getName] -> cluster type]} {
    continue
  }
  dict set spares [$inst getName] [list $type $cluster [centre [$inst getBBox]]]
  dict incr stock $cluster,$type
}
set clusters [lsort -unique [lmap {name spare} $spares {lindex $spare 1}]]
puts "Base $database: [dict size $spares] spare gates in [llength $clusters] clusters"

# ------------------------------------------------------------------------------
# Pin places
# ------------------------------------------------------------------------------

# An existing net is placed at its driver, where a new input taps the signal.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [centre [$bterm getBBox]]
    }
  }
  return {}
}

proc find_iterm {path} {
  set slash [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $path [expr {$slash + 1}] end]]
}

proc locate {token} {
  lassign [split $token :] kind
  set name [string range $token [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [$::block findNet $name]
      return [expr {$net eq "NULL" ? {} : [driver_place $net]}]
    }
    tap {
      set iterm [find_iterm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
      }
      return [driver_place [$iterm getNet]]
    }
    pin {
      set iterm [find_iterm $name]
      return [expr {$iterm eq "NULL" ? {} : [centre [$iterm getBBox]]}]
    }
  }
  error "Unknown connection $token"
}

# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

# A spare output net longer than this gets a buffer. An x1 NOR2 at SS
# reaches 290 ps (0.9 of the 320 ps slew limit) at about 25 fF, which is
# 140 um of wire at 0.173 fF/um.
set buffer_length 140.0

# When every spare of a type is taken, a gate with the same function in
# one cell stands in (AO22 with both inputs of each pair on one net is an
# OR2, and with one pair left tied low an AND2).
set stand_ins {
  or2   ao22
  and2  ao22
  nor2  aoi22
  nand2 oai22
}

proc median {args} {
  set sorted [lsort -real $args]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc run_case {path} {
  set handle [open $path]
  set gates {}
  set sinks {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || ![string length [string trim $line]]} {
      continue
    }
    switch [lindex $line 0] {
      gate {
        lappend gates [lrange $line 1 end]
      }
      pin {
        dict lappend sinks [lindex $line 1] pin:[lindex $line 2]
      }
    }
  }
  close $handle

  set free $::spares
  set places {}
  set missing {}
  set assigned {}
  set displaced 0
  set stood_in {}
  foreach gate $gates {
    set inputs [lassign $gate name type part output]
    set known {}
    foreach token [concat $inputs [expr {[dict exists $sinks $output] ? [dict get $sinks $output] : {}}]] {
      if {[dict exists $places $token]} {
        lappend known [dict get $places $token]
      } elseif {![string match new:* $token]} {
        set place [locate $token]
        if {![llength $place]} {
          dict set missing $token 1
          continue
        }
        dict set places $token $place
        lappend known $place
      }
    }
    if {![llength $known]} {
      error "$name has no placed pin"
    }
    set target [list [expr {[tcl::mathop::+ {*}[lmap p $known {lindex $p 0}]] / [llength $known]}] \
                     [expr {[tcl::mathop::+ {*}[lmap p $known {lindex $p 1}]] / [llength $known]}]]

    set candidates [list $type]
    if {[dict exists $::stand_ins $type]} {
      lappend candidates [dict get $::stand_ins $type]
    }
    set best {}
    foreach candidate $candidates {
      set nearest {}
      dict for {spare record} $::spares {
        lassign $record spare_type cluster place
        if {$spare_type ne $candidate} {
          continue
        }
        set distance [manhattan $place $target]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $cluster]
        }
        if {[dict exists $free $spare] && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $spare]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "No free $type spare for $name"
    }
    set spare [lindex $best 1]
    dict unset free $spare
    lassign [dict get $::spares $spare] spare_type cluster place
    if {$cluster ne [lindex $nearest 1]} {
      incr displaced
    }
    if {$spare_type ne $type} {
      dict lappend stood_in $type $name
    }
    dict set places $output $place
    dict set assigned $name [list $type $part $spare $cluster $place $inputs $output $spare_type]
  }

  # Loads of each new net, for the farthest pin and the buffer count
  set loads {}
  dict for {name record} $assigned {
    lassign $record - - - - place inputs
    foreach token $inputs {
      if {[string match new:* $token]} {
        dict lappend loads $token $place
      }
    }
  }
  dict for {output pins} $sinks {
    foreach token $pins {
      if {[dict exists $places $token]} {
        dict lappend loads $output [dict get $places $token]
      }
    }
  }

  puts ""
  puts [string repeat = 78]
  puts "Case [file rootname [file tail $path]]: [llength $gates] spare gates"
  puts [string repeat = 78]
  puts ""
  puts [format "%-16s %-8s %-36s %-12s %8s %7s" gate type spare cluster farthest buffer]
  set distances {}
  set part_distances {}
  set buffers {}
  set demand {}
  set use {}
  dict for {name record} $assigned {
    lassign $record type part spare cluster place inputs output spare_type
    set pins {}
    foreach token $inputs {
      if {[dict exists $places $token]} {
        lappend pins [dict get $places $token]
      }
    }
    set length 0.0
    if {[dict exists $loads $output]} {
      foreach load [dict get $loads $output] {
        lappend pins $load
        set length [expr {$length + [manhattan $place $load]}]
      }
    }
    set farthest [tcl::mathfunc::max {*}[lmap pin $pins {manhattan $place $pin}]]
    lappend distances $farthest
    dict lappend part_distances $part $farthest
    set buffer [expr {$length > $::buffer_length}]
    dict incr buffers $part $buffer
    dict incr demand $part,$type
    dict incr use $cluster,$spare_type
    puts [format "%-16s %-8s %-36s %-12s %8.1f %7s" $name $type $spare $cluster $farthest \
      [expr {$buffer ? "yes" : ""}]]
  }

  set parts [lsort -unique [lmap {name record} $assigned {lindex $record 1}]]
  set types       [lsort -unique [lmap {name record} $assigned {lindex $record 0}]]
  set spare_types [lsort -unique [lmap {name record} $assigned {lindex $record 7}]]

  puts ""
  puts "Spare gates by type and part"
  puts -nonewline [format "%-8s" type]
  foreach part $parts {
    puts -nonewline [format " %10s" $part]
  }
  puts [format " %7s" total]
  foreach type [concat $types total] {
    puts -nonewline [format "%-8s" $type]
    set sum 0
    foreach part $parts {
      if {$type eq "total"} {
        set count [tcl::mathop::+ 0 {*}[lmap t $types {expr {[dict exists $demand $part,$t] ? [dict get $demand $part,$t] : 0}}]]
      } else {
        set count [expr {[dict exists $demand $part,$type] ? [dict get $demand $part,$type] : 0}]
      }
      incr sum $count
      puts -nonewline [format " %10d" $count]
    }
    puts [format " %7d" $sum]
  }
  puts -nonewline [format "%-8s" buffers]
  foreach part $parts {
    puts -nonewline [format " %10d" [dict get $buffers $part]]
  }
  puts [format " %7d" [tcl::mathop::+ {*}[dict values $buffers]]]
  foreach {label function} {{worst um} tcl::mathfunc::max {median um} median} {
    puts -nonewline [format "%-10s" $label]
    foreach part $parts {
      puts -nonewline [format " %8.1f" [$function {*}[dict get $part_distances $part]]]
    }
    puts [format " %7.1f" [$function {*}$distances]]
  }

  puts ""
  puts "Spares used by cluster (used of stock, * where the type ran out)"
  puts -nonewline [format "%-12s" cluster]
  foreach type $spare_types {
    puts -nonewline [format " %7s" $type]
  }
  puts ""
  set exhausted 0
  foreach cluster $::clusters {
    set row [format "%-12s" $cluster]
    set any 0
    foreach type $spare_types {
      if {![dict exists $use $cluster,$type]} {
        append row [format " %7s" ""]
        continue
      }
      set used  [dict get $use $cluster,$type]
      set stock [dict get $::stock $cluster,$type]
      set mark  [expr {$used == $stock ? "*" : " "}]
      incr exhausted [expr {$used == $stock}]
      append row [format " %5s%s " $used/$stock $mark]
      set any 1
    }
    if {$any} {
      puts $row
    }
  }

  puts ""
  puts [format "Farthest pin, worst    %7.1f um" [tcl::mathfunc::max {*}$distances]]
  puts [format "Farthest pin, median   %7.1f um" [median {*}$distances]]
  puts "Cluster types run out  $exhausted"
  puts "Gates past their nearest cluster  $displaced"
  dict for {type names} $stood_in {
    puts "Stand-ins for $type        [llength $names] ([lindex $names 0] to [lindex $names end])"
  }
  puts "Pins not located       [dict size $missing] [dict keys $missing]"
}

foreach path $cases {
  run_case $path
}
