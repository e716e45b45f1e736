# =============================================================================
# config_registers.sby : DROPS saturation and STATUS set against clear
# =============================================================================

[options]
mode prove
depth 4
timeout 300

[engines]
smtbmc z3

[script]
read_slang tdec_pkg.sv tdec_config.sv config_props.sv --top tdec_config
prep -top tdec_config

[files]
tdec_pkg.sv
tdec_config.sv
config_props.sv
