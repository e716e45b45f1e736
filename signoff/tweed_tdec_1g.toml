# =============================================================================
# tweed_tdec_1g.toml : sign-off configuration, 1.0 GHz grade
# =============================================================================

include  = ["signoff/tweed_tdec_1g.limits.toml", "signoff/tweed_tdec_block.toml"]
design   = "design_1g.json"
patience = 4

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tweed_tdec_func.sdc"]
vars = { TDEC_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/tweed_tdec_shift.sdc"]
