# ==============================================================================
# torne_ats.toml
# Torne-ATS sign-off configuration of the base revision
# ==============================================================================

include  = ["signoff/torne_ats.limits.toml", "signoff/torne_ats_common.toml"]
design   = "design.json"
patience = 4

# A check of the logic may be tried on an earlier stage with -D layout=4_place.
[vars]
layout = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$layout.odb"
gds   = "build/flow/6_final.gds"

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
