# ==============================================================================
# tweed_tdec_func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The 1.0 GHz grade sets TDEC_CORE_PERIOD_PS to 1000; the lane clocks and
# every port budget stay the same in both grades.
set core_period 1250
if {[info exists ::env(TDEC_CORE_PERIOD_PS)]} {
  set core_period $::env(TDEC_CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 2000 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold  10 [get_clocks rx_clk$lane]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: scan shift and the test bypasses are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/tweed_tdec_common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Lane N from its PHY, launched on rising rx_clkN
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$outside -max 900 [get_ports lane${lane}_*]
  set_input_delay {*}$outside -min  80 [get_ports lane${lane}_*]
}

# Configuration stream from the host link
set_input_delay  {*}$core -max 625 [get_ports {cfg_tdata* cfg_tlast cfg_tvalid}]
set_input_delay  {*}$core -min   0 [get_ports {cfg_tdata* cfg_tlast cfg_tvalid}]
set_output_delay {*}$core -max 625 [get_ports cfg_tready]
set_output_delay {*}$core -min   0 [get_ports cfg_tready]

# Record stream to the capture buffer. rec_tready is the one input that is not
# registered: it drives the load enables of the output and skid registers
# through buffers, which leaves 1250 - 550 - 40 = 660 ps inside at 800 MHz and
# 410 ps at 1.0 GHz.
set_input_delay  {*}$core -max 550 [get_ports rec_tready]
set_input_delay  {*}$core -min   0 [get_ports rec_tready]
set_output_delay {*}$core -max 550 [get_ports {rec_tdata* rec_tkeep* rec_tuser* rec_tlast rec_tvalid}]
set_output_delay {*}$core -min   0 [get_ports {rec_tdata* rec_tkeep* rec_tuser* rec_tlast rec_tvalid}]

# Test ports, held by case analysis or idle in this mode
set_input_delay  {*}$core -max 625 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en test_mode}]

# Chains 0 to 7 shift on core_clk and chain 8 + N on rx_clkN
for {set chain 0} {$chain < 12} {incr chain} {
  if {$chain < 8} {
    set outside $core
  } else {
    set outside [at_mean_arrival rx_clk[expr {$chain - 8}]]
  }
  set_input_delay  {*}$outside -max 625 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min   0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 625 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min   0 [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset port is asserted asynchronously and released through its domain's
# reset synchronizer. Its arrival counts from the clock source rather than
# from the tree, because the reset does not come from a register of this
# clock. It is bounded at 1.0 ns as every asynchronous path of the block is,
# and it has no hold check. Through the gates on cfg_tready and rec_tvalid,
# the output budgets leave 375 and 450 ps inside, so a reset asserted 1.0 ns
# before an edge is seen at it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The lane resets are asynchronous in the same way, each into its own domain
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n$lane]
  set_false_path -hold -from [get_ports rx_rst_n$lane]
}
