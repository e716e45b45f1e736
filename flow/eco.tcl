# ==============================================================================
# eco.tcl : threshold-voltage swaps on the routed database
# ==============================================================================

# The last setup and hold misses are mended by swapping cells between the
# LVT, RVT and SLVT flavours of the same cell. The flavours share their
# footprint and pin shapes, so no wire changes and the extracted parasitics
# stay valid. The stage reads the routed and filled database, which the route
# stage leaves as it is, and writes 5_4_swap.odb for eco_route.tcl, so it can
# run again on the same input. It runs twice. With TDEC_ECO_STEP=extract it
# only extracts the parasitics, because extraction drops the router's patches
# from the database, which must then not be written. With TDEC_ECO_STEP=swap
# it reads them back and swaps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TDEC_FLOW_DIR)/clock_tree_util.tcl
source $::env(TDEC_FLOW_DIR)/eco_util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {$::env(TDEC_ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "Timing on the routed database"
report_timing_summary

# ------------------------------------------------------------------------------
# rec_tready tree released
# ------------------------------------------------------------------------------
# The placement stage holds rec_tready's buffer tree against the repairs of
# the tree and routing stages. The swaps here and the net splits after them
# change its cells and nets in place, which the database refuses while they
# are held.
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "ECO: $released held cells and nets released"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# Logic cells and scan flops, whose slower flavour mends a hold miss between
# two flops with no logic between them. The clock network keeps the tree that
# was balanced.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} continue
  if {[regexp {^(ASYNC|DFF|ICG|TAP|FILL|DECAP)} $master]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK"} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  lappend candidates [list $inst $base [lindex $pin 0]]
}
puts "ECO: [llength $candidates] cells may change flavour"

proc swap_flavour {inst base from step} {
  set order {R L SL}
  set index [expr {[lsearch $order $from] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

# ------------------------------------------------------------------------------
# Setup: faster flavours on failing paths
# ------------------------------------------------------------------------------
set setup_swaps 0
for {set pass 0} {$pass < $::env(TDEC_ECO_PASSES)} {incr pass} {
  set swaps 0
  foreach entry $candidates {
    lassign $entry inst base pin
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::env(TDEC_SETUP_MARGIN)} continue
    incr swaps [swap_flavour $inst $base [flavour_of $inst] 1]
  }
  incr setup_swaps $swaps
  puts "ECO: setup pass $pass swaps $swaps cells"
  if {!$swaps} break
}

# ------------------------------------------------------------------------------
# Slew: faster drivers of pins over their limit
# ------------------------------------------------------------------------------
set candidate_names {}
foreach entry $candidates {
  dict set candidate_names [[lindex $entry 0] getName] [lindex $entry 1]
}
set slew_swaps 0
for {set pass 0} {$pass < $::env(TDEC_ECO_PASSES)} {incr pass} {
  set swaps 0
  foreach name [slew_drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![dict exists $candidate_names [$inst getName]]} continue
    incr swaps [swap_flavour $inst [dict get $candidate_names [$inst getName]] [flavour_of $inst] 1]
  }
  incr slew_swaps $swaps
  puts "ECO: slew pass $pass swaps $swaps cells"
  if {!$swaps} break
}

# ------------------------------------------------------------------------------
# Hold: slower flavours on failing paths with setup room
# ------------------------------------------------------------------------------
set hold_swaps 0
for {set pass 0} {$pass < $::env(TDEC_ECO_PASSES)} {incr pass} {
  set swaps 0
  foreach entry $candidates {
    lassign $entry inst base pin
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $::env(TDEC_HOLD_MARGIN)} continue
    if {[string is double -strict $setup] && $setup < $::env(TDEC_HOLD_SETUP_ROOM)} continue
    incr swaps [swap_flavour $inst $base [flavour_of $inst] -1]
  }
  incr hold_swaps $swaps
  puts "ECO: hold pass $pass swaps $swaps cells"
  if {!$swaps} break
}

puts "ECO: $setup_swaps setup swaps, $slew_swaps slew swaps, $hold_swaps hold swaps"
puts "ECO: [llength [slew_drivers]] drivers of pins over their slew limit remain"
puts "Timing after the ECO"
report_timing_summary

orfs_write_db $::env(RESULTS_DIR)/5_4_swap.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_swap.sdc
