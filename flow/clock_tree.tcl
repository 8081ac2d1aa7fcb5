# ==============================================================================
# clock_tree.tcl
# Clock trees with balanced gated branches
# ==============================================================================

source flow/open.tcl
read_db $build/4_place.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
pad_selectors

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that they exchange data with. Their clock pins are
# taken off the net here and joined to the register tree once it stands.
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off clk: [llength $sram_pins]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The builder balances the registers against the clock gate pins, not
# against the registers behind the gates, which come out about 110 ps later.
# It is told to leave that offset alone, and the branches are balanced below.
set clock_buffer BUFx12f_ASAP7_75t_L
set cluster_size 16
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter 25 \
  -repair_clock_nets -no_insertion_delay

# ------------------------------------------------------------------------------
# Leaf fanout
# ------------------------------------------------------------------------------

# ring_clk has too few sinks for the builder's clustering, and its H-tree
# gave leaves of up to 23 registers over 28 um, which broke the 60 ps clock
# slew limit at TT. A ring_clk leaf over the cluster size is cut in two
# across its longer side, and the far half gets a buffer of its own on the
# same parent. The clustered clk leaves are left as built.
proc split_leaf {driver limit} {
  set block [ord::get_db_block]
  set net   [[$driver getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half  [expr {[llength $loads] / 2}]
  set near  [lrange $loads 0 [expr {$half - 1}]]
  set far   [lrange $loads $half end]

  set name  [$driver getName]_split
  set inst  [odb::dbInst_create $block [$driver getMaster] $name]
  set split [odb::dbNet_create $block ${name}_net]
  $split setSigType CLOCK
  [$inst findITerm A] connect [[$driver findITerm A] getNet]
  [$inst findITerm Y] connect $split
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $split
  }
  foreach {cell group} [list $driver $near $inst $far] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
  }
  puts [format "Leaf %s split, %d loads into %d and %d" [$net getName] \
    [llength $loads] [llength $near] [llength $far]]
  return 1
}

set splits 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_ring_clk [$inst getName]] && [[$inst getMaster] getName] eq $clock_buffer} {
    incr splits [split_leaf $inst $cluster_size]
  }
}
puts "Leaves split: $splits"

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

# Late rising arrival of each register clock pin at the slow corner, in ps,
# keyed by its database pin, or of each SRAM clock pin
proc register_arrivals {clock {macros 0}} {
  sta::find_requireds
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] != $macros} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^" [$path tag]]} {
        dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $arrivals
}

# Each branch of a net is a buffer, inverter or clock gate with its subtree,
# or the registers on the net itself. A branch that reaches its registers earlier
# than the latest one gets delay buffers in front of it. Returns the latest
# mean arrival under the net and appends the delays to ::delays.
proc balance {net arrivals step} {
  set branches {}
  set registers {}
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[dict exists $arrivals $iterm]} {
      lappend registers $iterm
      lappend times [dict get $arrivals $iterm]
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
        || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set latest [balance [$output getNet] $arrivals $step]
    if {$latest ne ""} {
      lappend branches [list [list $iterm] $latest]
    }
  }
  if {[llength $registers]} {
    lappend branches [list $registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  if {![llength $branches]} {
    return ""
  }
  set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  foreach branch $branches {
    lassign $branch pins latest
    set count [expr {int(($target - $latest) / $step + 0.4)}]
    if {$count > 0} {
      lappend ::delays [list $pins $count]
    }
  }
  return $target
}

# A chain of clock buffers is put in front of the given pins, placed at the
# first of them. Detailed placement later makes the sites legal.
proc insert_delay {pins count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  lassign [[lindex $pins 0] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name   clock_delay_[incr ::delay_count]
    set source [[lindex $pins 0] getNet]
    set inst   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# The step is the delay of one clock buffer driving another. Each pass is
# legalized before the next one measures, and two passes leave about half a
# step of error on a branch.
set_propagated_clock [all_clocks]
set step 20.0
set delay_count 0
foreach pass {1 2} {
  estimate_parasitics -placement
  foreach clock {clk ring_clk} {
    set arrivals [register_arrivals $clock]
    set times [dict values $arrivals]
    set delays {}
    balance [$block findNet $clock] $arrivals $step
    set added 0
    foreach delay $delays {
      insert_delay {*}$delay
      incr added [lindex $delay 1]
    }
    puts [format "Pass %d %-8s arrivals %.1f to %.1f ps, %d delay buffers added" \
      $pass $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $added]
  }
  detailed_placement
}

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# Leaf nets of the tree that reach registers without a clock gate, each
# with the location of its driver
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
  return $leaves
}

set leaves [register_leaves $clock_net]
puts "Ungated register leaves on clk: [llength $leaves]"

# Input net of the buffer that drives the given clock net, or the net
# itself at the root
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return $net
  }
  return [[$inst findITerm A] getNet]
}

# Each SRAM gets a clock buffer of its own once the branches are balanced,
# so that its large clock pin loads no register leaf. The buffer hangs
# three levels above the nearest leaf, beside the buffer two stages up,
# which clocks the SRAM about two buffer stages ahead of the registers
# around it. The offset is taken from the setup slack of the SRAM inputs
# and given to their 50 ps hold time.
set sram_levels 3
set sram_count 0
set sram_leaves [dict create]
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set source $nearest
  for {set level 0} {$level < $sram_levels} {incr level} {
    set source [clock_parent $source]
  }
  set name   sram_clock_[incr sram_count]
  set loads {}
  foreach pin [$nearest getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend loads $pin
    }
  }
  dict set sram_leaves $name $loads
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $iterm connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s, nearest leaf %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$source getName] [$nearest getName]]
}

detailed_placement

estimate_parasitics -placement
foreach clock {clk ring_clk} {
  set times [dict values [register_arrivals $clock]]
  puts [format "Balanced %-8s arrivals %.1f to %.1f ps" $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# SRAM offsets against the registers of the nearest leaf
set registers [register_arrivals clk]
set handle [open $reports/sram_clock_offsets.txt w]
dict for {pin arrival} [register_arrivals clk 1] {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set times {}
  foreach iterm [dict get $sram_leaves [$buffer getName]] {
    if {[dict exists $registers $iterm]} {
      lappend times [dict get $registers $iterm]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-48s %7.1f ps, leaf %7.1f ps, offset %6.1f ps" [[$pin getInst] getName] \
    $arrival $mean [expr {$arrival - $mean}]]
  puts $line
  puts $handle $line
}
close $handle

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies

write_db $build/5_1_tree.odb
