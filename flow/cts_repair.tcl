# ==============================================================================
# cts_repair.tcl : timing repair and legalization after the tree
# ==============================================================================

# The tree and the restitched scan chains come from the two sessions before
# this one, each of which wrote its database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_scan.odb 3_place.sdc
source $::env(TDEC_FLOW_DIR)/clock_tree_util.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_wire_rc -clock -layer M5
set clock_sdc $::env(TDEC_CLOCK_SDC)

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set registers_buffer [$block findInst core_clk_registers_root]
if {![llength $gates] || $registers_buffer eq "NULL"} {
  error "the tree session left [llength $gates] clock gates and no register root buffer"
}

# ------------------------------------------------------------------------------
# Restitched scan hops
# ------------------------------------------------------------------------------
# The hops of the new chains are new wires, so repair buffers the long ones
# before timing is judged
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which only
# exists now, so the committed constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $clock_sdc
set_propagated_clock [all_clocks]

# The flow's SDC leaves test_mode free, which opens the bypass of every reset
# synchronizer: a path from each reset port to the data pin of every register
# of its domain, bounded at 1.0 ns by the reset ports' maximum delay. Those
# paths exist only in shift mode, where sign-off times them at 10 ns, so the
# flow does not repair them. In func no register data pin is reached from a
# reset port.
set_false_path -setup -from [get_ports {core_rst_n rx_rst_n*}] -to [all_registers -data_pins]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------------------
# Sign-off allows 60 ps at the clock pins at the typical corner. A leaf buffer
# whose slowest sink edge at the slow corner is over TDEC_LEAF_SLEW is swapped
# for the next larger size of the same flavour.
set sizes $::env(TDEC_LEAF_SIZES)
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set size [lsearch $sizes [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $sizes] - 1} continue
  set worst 0
  foreach load [input_loads $net] {
    set pin [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == [[$load getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $::env(TDEC_LEAF_SLEW)} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    incr resized
  }
}
puts "Clock tree: $resized leaf buffers upsized for slew"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Subtree balance
# ------------------------------------------------------------------------------
# The core_clk subtrees (the ungated registers and one under each gate) are
# built apart, so each has the depth that its own sinks need, and their
# latencies differed by up to 50 ps in the first routed run. A subtree gets
# a buffer in front of its gate or root buffer while its latest sink stays at
# least one buffer delay below the latest sink of the clock, so the early
# subtrees move up and the insertion delay does not grow. Arrivals are the slow corner's, with the placement estimate.
# A group of small gates is balanced as one subtree, in front of its buffer.
set heads [dict create core_clk_registers [$registers_buffer findITerm A]]
set roots [list core_clk_registers]
set group_of [dict create]
foreach inst $gates {
  set gated [[[$inst findITerm GCLK] getNet] getName]
  set clock_net [[$inst findITerm CLK] getNet]
  lappend roots $gated
  if {[string match core_clk_group_* [$clock_net getName]]} {
    dict set group_of $gated [$clock_net getName]
    dict set heads [$clock_net getName] [[[$clock_net getFirstOutput] getInst] findITerm A]
  } else {
    dict set heads $gated [$inst findITerm CLK]
  }
}
set members {}
foreach pin [all_registers -clock_pins] {
  set subtree [subtree_of [sta::sta_to_db_pin $pin] $roots]
  if {[dict exists $group_of $subtree]} {
    set subtree [dict get $group_of $subtree]
  }
  if {$subtree ne ""} {
    dict lappend members $subtree $pin
  }
}

proc subtree_ranges {members} {
  set ranges {}
  dict for {subtree pins} $members {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    dict set ranges $subtree [list [lindex $arrivals 0] [lindex $arrivals end]]
    puts [format "Clock balance: %-20s %5d sinks  %6.1f to %6.1f ps" $subtree [llength $pins] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
  return $ranges
}

set step $::env(TDEC_BALANCE_STEP)
for {set round 0} {$round < 8} {incr round} {
  set ranges [subtree_ranges $members]
  set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
  set added 0
  dict for {subtree range} $ranges {
    if {[lindex $range 1] + $step > $latest} continue
    set buffer [delay_pin [dict get $heads $subtree] $::env(TDEC_DELAY_BUFFER) ${subtree}_delay$round]
    dict set heads $subtree [$buffer findITerm A]
    incr added
  }
  if {!$added} break
  puts "Clock balance: round $round adds $added buffers"
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------
# A macro whose clock pin is later than the registers that drive its inputs
# needs hold buffers on those inputs for the difference (release 1.1: bank 2's
# clock 30 ps behind its address registers at FF, three hold buffers of 377
# ps on its address pins). Each tap is therefore levelled with the fast
# corner's early arrivals once the subtrees are balanced.
level_macro_taps $::env(TDEC_TAP_STEP) $::env(TDEC_TAP_EARLY)
detailed_placement
estimate_parasitics -placement

puts "Timing after the tree, before repair"
report_timing_summary

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(TDEC_SETUP_MARGIN) -repair_tns 100 -verbose

# Hold buffers are counted from the instances the repair adds
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells $::env(TDEC_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TDEC_HOLD_MARGIN) \
  -setup_margin $::env(TDEC_SETUP_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(TDEC_HOLD_CELLS)]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts "Clock tree: [llength $hold_buffers] hold buffers added"

detailed_placement
if {[catch {check_placement -verbose} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  error "placement after the tree repair is not legal: $message"
}
global_connect
estimate_parasitics -placement

puts "Timing after repair"
report_timing_summary
report_clock_skew
hold_buffer_table $hold_buffers 100

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
