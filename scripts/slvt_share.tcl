# ==============================================================================
# slvt_share.tcl
# SLVT share of the standard cells of a database
# ==============================================================================

# Reads SLVT_DB. Macros, taps and fill are left out of the count.
read_db $::env(SLVT_DB)

set total 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match *FILL* $name] ||
      [string match DECAP* $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {!$total} {
  error "No standard cells in $::env(SLVT_DB)"
}
puts [format "SLVT %d of %d standard cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
