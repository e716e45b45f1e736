# ==============================================================================
# tweed_tdec_flow.sdc : functional constraints as the flow repairs them
# ==============================================================================

source constraints/tweed_tdec_func.sdc

# ------------------------------------------------------------------------------
# Test controls left free
# ------------------------------------------------------------------------------
# Sign-off holds scan_en and test_mode at 0 in func and at 1 in shift. The flow
# leaves them free instead, so that repair buffers their nets (13,500 scan
# enables, and test_mode across the die to every reset bypass and clock gate)
# and hold repair sees the shift paths from each flop to the next one's scan
# input. Their setup is judged only in shift mode, at 10 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Shift-mode hold at the lanes
# ------------------------------------------------------------------------------
# In shift mode the tester drives the lane inputs at 0 ns after the clock,
# where func allows 80 ps. The flow repairs hold in one mode only, so it
# takes the shift mode's minimum.
foreach lane {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival rx_clk$lane] -min 0 [get_ports "lane${lane}_*"]
}

# The reset ports keep the functional constraints for setup. A second input
# delay on a reset port that counts from the registers' clock arrival, as
# the shift mode's does, would replace the one from the clock source for
# setup as well, because the timer keeps one reference for each clock edge,
# and would add the tree's latency to the reset's 1.0 ns bound. The shift
# mode's hold on the reset release is stood for by a minimum delay from the
# port instead: 40 ps, half the skew limit, between the mean arrival that the
# shift mode counts from and the latest register of the domain, and the
# 10 ps hold uncertainty. The endpoint's own hold or removal time adds to it.
unset_path_exceptions -hold -from [get_ports {core_rst_n rx_rst_n*}]
set_min_delay 50 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
