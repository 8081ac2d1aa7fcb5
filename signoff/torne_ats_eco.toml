# ==============================================================================
# torne_ats_eco.toml
# Torne-ATS sign-off configuration of the class-7 ECO revision
# ==============================================================================

include  = ["signoff/torne_ats.limits.toml", "signoff/torne_ats_common.toml"]
name     = "torne_ats-eco"
design   = "build/eco/design.json"
patience = 4

# The netlist is the patched RTL's own synthesis, against which the patched
# block is proved.
[files]
synth = "build/eco/flow/1_synth.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Freeze against the routed base
# ------------------------------------------------------------------------------

# Every cell of the routed base keeps its place. The patch only adds cells,
# and removes the old order gates (XNOR2 and AND2) of the four selectors,
# which drive nothing once each visit_order register reads its new cone.
[frozen]
start  = "build/flow/6_eco.odb"
keep   = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["g_group[*].u_release_group.u_selector._469_", "g_group[*].u_release_group.u_selector._470_"]
reason = "the old order gates of the visit_order registers drive nothing after the patch and are removed"

[[goal]]
figure = "cells_added_or_resized"
value  = "cells_added + cells_resized"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 500

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1250" }
