# =============================================================================
# tweed_tdec.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/tweed_tdec.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tweed_tdec/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tweed_tdec/base/6_final.odb"
gds   = "build/flow/results/asap7/tweed_tdec/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tweed_tdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tweed_tdec_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros (typical views only; the kit ships no usable models for these)
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
