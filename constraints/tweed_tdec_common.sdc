# ==============================================================================
# tweed_tdec_common.sdc : boundary, derates and crossings of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Crossings between clocks
# ------------------------------------------------------------------------------
# Every crossing lands on the first stage of a tdec_sync instance: a Gray
# pointer bus, a flush request or acknowledge, or the overflow toggle. The
# source is whichever register of the other clock drives that stage.
set first_stages [get_cells -quiet *_sync.stage1*]
set crossings {}
foreach cell $first_stages {
  set name [get_full_name $cell]
  if {[string match *reset_sync* $name]} continue
  dict lappend crossings [string range $name 0 [string last .stage1 $name]-1] [get_pins $name/D]
}
if {![dict size $crossings]} {
  error "no tdec_sync first stage found"
}

# The clocks are asynchronous. Bounding each bus at 1.0 ns without clock
# latency keeps its bits within one sampling period of each other, and the
# hold check means nothing across unrelated edges.
dict for {sync endpoints} $crossings {
  set sources [get_fanin -to $endpoints -startpoints_only -only_cells -flat]
  set_max_delay 1000 -ignore_clock_latency -from $sources -to $endpoints
  set_false_path -hold -from $sources -to $endpoints
}
