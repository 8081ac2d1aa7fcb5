# ==============================================================================
# torne_ats_900_metal.toml
# Torne-ATS sign-off configuration of the 900 MHz metal-only revision
# ==============================================================================

include  = ["signoff/torne_ats_900.limits.toml", "signoff/torne_ats_common.toml"]
name     = "torne_ats_900-metal"
design   = "build/metal_900/design.json"
patience = 4

# The netlist is the patched RTL's own synthesis at the grade's period,
# against which the patched block is proved.
[files]
synth = "build/metal_900/flow/1_synth.v"
odb   = "build/metal_900/flow/6_final.odb"
gds   = "build/metal_900/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Freeze against the routed speed grade
# ------------------------------------------------------------------------------

# The change reconnects spare cells and tie nets on M2 to M4, so the base
# layers, M1 and every layer from V4 up keep the speed grade's shapes.
[frozen]
start  = "build/flow_900/6_final.odb"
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

# The ECO plan reconnects 40 nets on the speed grade's base: 15 new ones
# and 25 existing ones. The new count follows the patched cone's mapping
# onto spares, which took 14 gates on the base built before the scrub's
# clamp age changed and 15 on the present one.
[[goal]]
figure = "nets_rerouted"
max    = 40

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1111" }
