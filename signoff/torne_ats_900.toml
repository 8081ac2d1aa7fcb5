# ==============================================================================
# torne_ats_900.toml
# Torne-ATS sign-off configuration of the 900 MHz speed grade
# ==============================================================================

include  = ["signoff/torne_ats_900.limits.toml", "signoff/torne_ats_common.toml"]
name     = "torne_ats_900"
design   = "build/flow_900/design.json"
patience = 4

[vars]
layout = "6_final"

[files]
synth = "build/flow_900/1_synth.v"
odb   = "build/flow_900/$layout.odb"
gds   = "build/flow_900/6_final.gds"

# ------------------------------------------------------------------------------
# Drop-in against the base revision
# ------------------------------------------------------------------------------

# The speed grade replaces the base revision in place, so its outline, pins,
# ports and supply grid above M7 are those of the base revision's power grid
# stage.
[frozen]
start  = "build/flow/3_pdn.odb"
keep   = ["outline", "pins", "pin_order", "ports"]
layers = ["V7", "M8", "V8", "M9"]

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
