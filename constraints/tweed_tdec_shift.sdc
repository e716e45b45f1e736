# ==============================================================================
# tweed_tdec_shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold  10 [get_clocks rx_clk$lane]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: scan enable on, clock gates forced open, reset synchronizers
# bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/tweed_tdec_common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The tester drives and samples every port 4.0 ns from its shift clock edge.
# With the synchronizers bypassed, each reset port is an ordinary input of its
# own domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Lanes, each with its own reset, on rx_clkN
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$outside -max 4000 [get_ports "lane${lane}_* rx_rst_n$lane"]
  set_input_delay {*}$outside -min    0 [get_ports "lane${lane}_* rx_rst_n$lane"]
}

# Core interfaces, core reset and test controls on core_clk
set core_inputs [get_ports {cfg_tdata* cfg_tlast cfg_tvalid rec_tready core_rst_n scan_en test_mode}]
set core_outputs [get_ports {cfg_tready rec_tdata* rec_tkeep* rec_tuser* rec_tlast rec_tvalid}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

# Chains 0 to 7 shift on core_clk and chain 8 + N on rx_clkN
for {set chain 0} {$chain < 12} {incr chain} {
  if {$chain < 8} {
    set outside $core
  } else {
    set outside [at_mean_arrival rx_clk[expr {$chain - 8}]]
  }
  set_input_delay  {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min    0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min    0 [get_ports "scan_out\[$chain\]"]
}
