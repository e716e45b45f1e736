# =============================================================================
# formatter_mutant.sby : formatter equals its placement-bit mutant
# =============================================================================

[options]
mode prove
aigsmt z3
timeout 900

[engines]
abc pdr

[script]
read_slang tdec_pkg.sv tdec_formatter.sv tdec_formatter_mutant.sv formatter_miter.sv --top formatter_miter
prep -top formatter_miter

[files]
tdec_pkg.sv
tdec_formatter.sv
tdec_formatter_mutant.sv
formatter_miter.sv
