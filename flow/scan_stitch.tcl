# ==============================================================================
# scan_stitch.tcl
# Spare cells, and scan chains stitched by placed location
# ==============================================================================

source flow/open.tcl
read_db $build/4_1_global.odb
read_constraints constraints/func.sdc

# Spare cells come in before the chains, so that the spare flops are stitched
# like any register.
source flow/spares.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain members
# ------------------------------------------------------------------------------

# A synchronizer's second stage follows its first directly, so that no chain
# ends on a first stage and the first stage feeds only its own second stage.
# The second stage takes the name of the net that it drives, so it is found
# through the first stage's output and at most one inverter or buffer.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$inst eq $first} continue
        if {$pin eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
          return $inst
        }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "Synchronizer [$first getName] has no second stage"
}

proc chain_members {clock} {
  set flops {}
  foreach inst [all_registers -clock $clock -edge_triggered -cells] {
    set flop [sta::sta_to_db_inst $inst]
    if {![[$flop getMaster] isBlock]} {
      lappend flops $flop
    }
  }
  set seconds {}
  foreach flop $flops {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      error "Register [$flop getName] is no scan flop"
    }
    if {[string match *stage0_q_reg [$flop getName]]} {
      dict set seconds $flop [second_stage $flop]
    }
  }
  set taken [dict values $seconds]
  set members {}
  foreach flop $flops {
    if {$flop in $taken} {
      continue
    }
    set chained [list $flop]
    if {[dict exists $seconds $flop]} {
      lappend chained [dict get $seconds $flop]
    }
    lassign [$flop getLocation] x y
    lappend members [list $x $y $chained]
  }
  return $members
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # The RTL ties scan_out low, and synthesis shares that tie net with other
  # constant loads under the port's name, so the net is renamed once the
  # port leaves it; a written netlist would otherwise join the two.
  set output [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set tie [$output getNet]
  $output disconnect
  if {$tie ne "NULL" && [$tie getName] eq [$output getName]} {
    $tie rename "scan_tie_$chain"
  }
  $output connect $previous
  puts "Chain $chain: [llength $flops] flops"
}

# The core flops are cut into vertical strips of equal count, and each
# strip is chained from south to north.
set core_members [lsort -integer -index 0 [chain_members clk]]
set core_chains  [expr {$scan_chains - 1}]
set count        [llength $core_members]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set strip [lsort -integer -index 1 [lrange $core_members $first $last]]
  set flops {}
  foreach member $strip {
    lappend flops {*}[lindex $member 2]
  }
  stitch $chain $flops
}

set flops {}
foreach member [lsort -integer -index 1 [chain_members ring_clk]] {
  lappend flops {*}[lindex $member 2]
}
stitch $core_chains $flops

write_db $build/4_2_scan.odb
