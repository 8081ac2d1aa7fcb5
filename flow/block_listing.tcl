# ==============================================================================
# block_listing.tcl
# Block as a plain list of cells, pins and ports
# ==============================================================================

# The ECO helpers in Python read this listing instead of the database: a
# line per cell (i NAME MASTER X Y), then one per signal pin (p PIN NET),
# and one per port (b NAME DIRECTION NET).
proc write_block_listing {block path} {
  set handle [open $path w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $handle "i [$inst getName] [[$inst getMaster] getName] $x $y"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $handle "p [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
      puts $handle "b [$bterm getName] [$bterm getIoType] [$net getName]"
    }
  }
  close $handle
}
