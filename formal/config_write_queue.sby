# =============================================================================
# config_write_queue.sby : order and data of the code-map write queue
# =============================================================================

[options]
mode prove
depth 8
timeout 300

[engines]
smtbmc z3

[script]
read_slang tdec_pkg.sv tdec_config.sv config_queue_props.sv --top tdec_config
prep -top tdec_config

[files]
tdec_pkg.sv
tdec_config.sv
config_queue_props.sv
