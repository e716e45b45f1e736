# =============================================================================
# tweed_tdec.toml : sign-off configuration, 800 MHz grade
# =============================================================================

include  = ["signoff/tweed_tdec.limits.toml", "signoff/tweed_tdec_block.toml"]
design   = "design.json"
patience = 4

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tweed_tdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tweed_tdec_shift.sdc"]
