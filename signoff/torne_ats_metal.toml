# ==============================================================================
# torne_ats_metal.toml
# Torne-ATS sign-off configuration of the 800 MHz metal-only revision
# ==============================================================================

include  = ["signoff/torne_ats.limits.toml", "signoff/torne_ats_common.toml"]
name     = "torne_ats-metal"
design   = "build/metal/design.json"
patience = 4

# The netlist is the patched RTL's own synthesis, against which the patched
# block is proved.
[files]
synth = "build/metal/flow/1_synth.v"
odb   = "build/metal/flow/6_final.odb"
gds   = "build/metal/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Freeze against the routed base
# ------------------------------------------------------------------------------

# The change reconnects spare cells and tie nets on M2 to M4, so the base
# layers, M1 and every layer from V4 up keep the base revision's shapes.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO plan reconnects 40 nets on the base: 14 new ones and 26 existing
# ones (field bits, the reset, the three old D nets and tie nets).
[[goal]]
figure = "nets_rerouted"
max    = 40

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
