# ==============================================================================
# scan_trace.tcl
# Scan chain trace and gate netlist for simulation
# ==============================================================================

set database  $::env(SCAN_DATABASE)
set build     $::env(SCAN_BUILD)
set chains    16

read_db $database
set block [ord::get_db_block]
file mkdir $build

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_name $inst]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [master_name $inst]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Loads that continue a chain from a net: a scan flop's SI or a scan_out
# port, directly or through buffers and inverters added by the flow. Each
# load carries the inversions on its way. Hold repair has put eight buffers
# in series between scan_in[0] and its first flop, so the search goes 32
# levels deep.
proc chain_loads {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set level 0} {$level < 32 && [llength $frontier]} {incr level} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          lappend found [list flop $inst $inversions]
        } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
          lappend next [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Clock port behind a flop, through clock gates and the clock tree
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return unknown
    }
    set inst [$source getInst]
    if {[string match ICG* [master_name $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      return unknown
    }
  }
  return unknown
}

set chain_of   [dict create]
set traced     {}
set problems   0

for {set chain 0} {$chain < $chains} {incr chain} {
  set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set members    {}
  set status     ok
  set clocks     {}

  while {true} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set status "[llength $loads] loads after stage [llength $members]"
      break
    }
    lassign [lindex $loads 0] kind load extra
    incr inversions $extra
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        set status "ends on $load"
      }
      break
    }
    if {[dict exists $chain_of $load]} {
      set status "joins chain [dict get $chain_of $load] at [$load getName]"
      break
    }
    dict set chain_of $load $chain

    # Every scan flop drives the chain from QN
    incr inversions
    lappend members [list $load [expr {$inversions % 2}]]
    dict set clocks [clock_root $load] 1
    set net [[$load findITerm QN] getNet]
  }

  set clock [expr {[dict size $clocks] == 1 ? [lindex [dict keys $clocks] 0] : "mixed"}]
  set length [llength $members]
  if {$status ne "ok"} {
    incr problems
    puts "SCAN chain $chain broken: $status"
    set length -1
  }
  lappend traced [list $length [expr {$inversions % 2}] $clock $members]
  puts [format "SCAN chain %2d  %-8s  %4d flops  %s" $chain $clock [llength $members] \
          [expr {$inversions % 2 ? "inverting" : "straight"}]]
}

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

set flops      0
set unchained  {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
    if {![dict exists $chain_of $inst]} {
      lappend unchained $inst
    }
  }
}
puts "SCAN flops $flops, on chains [dict size $chain_of], on none [llength $unchained]"

# ------------------------------------------------------------------------------
# Testbench include
# ------------------------------------------------------------------------------

proc reference {inst} {
  return "dut.\\[string map {\\ {}} [$inst getName]] .QN"
}

set longest 0
foreach chain $traced {
  set longest [expr {max($longest, [llength [lindex $chain 3]])}]
}

set handle [open $build/scan_chains.svh w]
puts $handle "// Chains traced in $database"
puts $handle ""
puts $handle "localparam int LONGEST = $longest;"

foreach {function column type} {traced_length 0 int traced_invert 1 bit traced_clock 2 string} {
  puts $handle ""
  puts $handle "function automatic $type $function\(int chain);"
  puts $handle "  case (chain)"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set value [lindex $traced $chain $column]
    if {$type eq "string"} {
      set value "\"$value\""
    }
    puts $handle "    $chain: return $value;"
  }
  puts $handle "    default: return [expr {$type eq "string" ? {""} : 0}];"
  puts $handle "  endcase"
  puts $handle "endfunction"
}

puts $handle ""
puts $handle "task automatic check_flops;"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach member [lindex $traced $chain 3] {
    lassign $member flop invert
    puts $handle "  check_flop($chain, $position, 1'b$invert, [reference $flop]);"
    incr position
  }
}
foreach inst $unchained {
  puts $handle "  unchained_flop(\"[string map {\\ {}} [$inst getName]]\");"
}
puts $handle "endtask"
close $handle

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The counter-test bypasses one stage in memory after the trace, so the
# netlist disagrees with the traced chain by exactly that stage.
if {[info exists ::env(SCAN_BYPASS)]} {
  lassign $::env(SCAN_BYPASS) chain position
  set members  [lindex $traced $chain 3]
  set skipped  [lindex $members [expr {$position - 1}] 0]
  set source   [lindex $members [expr {$position - 2}] 0]
  set target   [lindex $members $position 0]
  set input    [$target findITerm SI]
  $input disconnect
  $input connect [[$source findITerm QN] getNet]
  puts "SCAN bypass chain $chain: [$target getName] SI now from [$source getName], [$skipped getName] skipped"
}

# Tap and filler cells have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/torne_ats.v

puts "SCAN trace done, $problems chains broken"
