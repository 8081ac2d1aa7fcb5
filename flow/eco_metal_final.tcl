# ==============================================================================
# eco_metal_final.tcl
# Metal revision database from its routed DEF
# ==============================================================================

source flow/open.tcl
set_thread_count 4
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# Fill and taps stand as in the base, and nothing is placed or routed here.
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Spares keep dont_touch, which the DEF does not carry.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_flop $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_.*_low_\d+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

check_supplies
check_port_buffers

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/6_final.v
