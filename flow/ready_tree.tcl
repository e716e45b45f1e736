# ==============================================================================
# ready_tree.tcl : planned buffer tree of rec_tready
# ==============================================================================

# The stage reads the detailed placement and writes the placed database, so
# it can run again on the same input.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source $::env(TDEC_FLOW_DIR)/clock_tree_util.tcl

set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
puts "Timing before the tree, ideal clocks"
report_timing_summary

set buffers $::env(TDEC_READY_BUFFERS)
set cluster $::env(TDEC_READY_CLUSTER)
set load_per_drive $::env(TDEC_READY_LOAD)

# Signal wire estimate of the platform, fF/um
set wire_capacitance 0.173

# ------------------------------------------------------------------------------
# Cone of rec_tready
# ------------------------------------------------------------------------------
# rec_tready reaches the output and skid registers through a few decode gates,
# each of which selects one input of a bit's multiplexer in every register,
# so their outputs carry the load of 145 or 290 pins. A net of the cone is
# taken with the buffers that repair hung on it, and its sinks are the pins
# behind them. The cone ends at the registers.
proc net_sinks {net} {
  set sinks {}
  set repeaters {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend repeaters $inst
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $repeaters]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]
}

set port_net [[$block findBTerm rec_tready] getNet]
set cone {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $cone [$net getName]]} continue
  lassign [net_sinks $net] sinks repeaters
  dict set cone [$net getName] [dict create net $net sinks $sinks repeaters $repeaters]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# The port and every net with more sinks than a cluster get a planned tree
set planned {}
dict for {name entry} $cone {
  if {[dict get $entry net] eq $port_net || [llength [dict get $entry sinks]] > $cluster} {
    lappend planned $name
  }
}
puts "Ready tree: [dict size $cone] nets in the cone of rec_tready, [llength $planned] planned"

# ------------------------------------------------------------------------------
# Repair buffers removed
# ------------------------------------------------------------------------------
set removed 0
foreach name $planned {
  set net [dict get $cone $name net]
  foreach iterm [dict get $cone $name sinks] {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst [dict get $cone $name repeaters] {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Ready tree: $removed buffers removed"

# ------------------------------------------------------------------------------
# Sizes and places
# ------------------------------------------------------------------------------
proc pin_capacitance {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set library_pin [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
  if {$library_pin eq ""} {
    return 0.0
  }
  return [get_property [lindex $library_pin 0] capacitance]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Half perimeter of points in dbu, in um
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::microns)}]
}

# The smallest buffer of the list that drives the load, in fF, at about
# TDEC_READY_LOAD fF a unit of drive, or else the largest
proc buffer_for {load} {
  foreach master $::buffers {
    regexp {^BUFx(\d+)} $master -> drive
    if {$drive * $::load_per_drive >= $load} {
      return $master
    }
  }
  return [lindex $::buffers end]
}

# Groups of at most size sinks, cut in halves across the longer side
proc clusters {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {location $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks point $points {
    lappend keyed [list [lindex $point $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]]
}

proc add_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $inst
}

# Legalizing sets every cell to its row's orientation, so the flips that
# the placement stage chose for wire length are made again
proc legalize {} {
  detailed_placement
  optimize_mirroring
  global_connect
  estimate_parasitics -placement
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# A planned net drives any decode gate further down the cone directly, and
# its other sinks through a root buffer beside its driver, or beside the pin
# for the port. Above one cluster, the root drives a leaf buffer at the
# centre of each cluster of sinks.
set planned_nets [lmap name $planned {dict get $cone $name net}]
set held {}
set port_root ""
set count 0
foreach name $planned {
  set net [dict get $cone $name net]
  set forward {}
  set rest {}
  foreach iterm [dict get $cone $name sinks] {
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] in $planned_nets} {
      lappend forward $iterm
    } else {
      lappend rest $iterm
    }
  }
  lappend held $net
  if {![llength $rest]} continue

  if {$net eq $port_net} {
    set bpin [lindex [[$block findBTerm rec_tready] getBPins] 0]
    set box [$bpin getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [location [$net getFirstOutput]] root_x root_y
  }

  set groups [clusters $rest $cluster]
  set leaves {}
  set leaf_points {}
  set leaf_load 0.0
  foreach group $groups {
    if {[llength $groups] == 1} break
    set points [lmap iterm $group {location $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set load [expr {[span [concat $points [list [list $x $y]]]] * $wire_capacitance}]
    foreach iterm $group {
      set load [expr {$load + [pin_capacitance $iterm]}]
    }
    set master [buffer_for $load]
    set leaf [add_buffer rec_tready_leaf_${count}_[llength $leaves] $master $x $y $net]
    move_loads $group [[$leaf getFirstOutput] getNet]
    lappend leaves $leaf
    lappend leaf_points [list $x $y]
    set leaf_load [expr {$leaf_load + [pin_capacitance [$leaf findITerm A]]}]
    puts [format "Ready tree: leaf %-28s %-22s %3d sinks %5.1f fF" [$leaf getName] $master [llength $group] $load]
  }

  # One cluster needs no leaf, and the root drives its sinks itself
  if {![llength $leaves]} {
    set points [lmap iterm $rest {location $iterm}]
    set root_load [expr {[span [concat $points [list [list $root_x $root_y]]]] * $wire_capacitance}]
    foreach iterm $rest {
      set root_load [expr {$root_load + [pin_capacitance $iterm]}]
    }
  } else {
    set root_load [expr {$leaf_load + [span [concat $leaf_points [list [list $root_x $root_y]]]] * $wire_capacitance}]
  }
  set master [buffer_for $root_load]
  set root [add_buffer rec_tready_root_$count $master $root_x $root_y $net]
  set root_net [[$root getFirstOutput] getNet]
  if {[llength $leaves]} {
    move_loads [lmap leaf $leaves {$leaf findITerm A}] $root_net
  } else {
    move_loads $rest $root_net
  }
  puts [format "Ready tree: root %-28s %-22s %3d loads %5.1f fF, %d decode gates on %s" [$root getName] $master \
    [llength [input_loads $root_net]] $root_load [llength $forward] [$net getName]]

  lappend held $root_net
  foreach leaf $leaves {
    lappend held [[$leaf getFirstOutput] getNet]
  }
  if {$net eq $port_net} {
    set port_root $root
  }
  incr count
}

legalize

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# The port's input delay counts its minimum from the registers' mean clock
# arrival, and in release 1.1 the output and skid registers were clocked up
# to 29 ps after that reference at FF. With the clock tree step's hold margin
# of 15 ps, a path from the port needs about 45 ps of hold slack with ideal
# clocks (TDEC_READY_HOLD_SLACK), or the repair after the clock tree, which
# cannot enter the held buffers, adds hold buffers at the registers. Delay cells
# therefore go in front of a leaf, or of a sink of the root at the pin, whose
# paths are short of that, and only where their setup slack at SS leaves
# TDEC_READY_SETUP_ROOM. No cell goes on a net that the decode gates share,
# so the other paths keep their setup slack.
proc pin_slack {iterm side} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    return ""
  }
  return $slack
}

set entries {}
if {$port_root ne ""} {
  lappend entries {*}[input_loads [[$port_root getFirstOutput] getNet]]
}
foreach inst [$block getInsts] {
  if {[string match rec_tready_leaf_* [$inst getName]]} {
    lappend entries [$inst findITerm A]
  }
}

set hold_cells 0
foreach iterm $entries {
  for {set step 0} {$step < $::env(TDEC_READY_HOLD_CELLS)} {incr step} {
    set hold [pin_slack $iterm min]
    set setup [pin_slack $iterm max]
    if {$hold eq "" || $hold >= $::env(TDEC_READY_HOLD_SLACK)} break
    if {$setup eq "" || $setup < $::env(TDEC_READY_SETUP_ROOM)} break
    lassign [location $iterm] x y
    set cell [add_buffer rec_tready_hold_$hold_cells $::env(TDEC_READY_HOLD_CELL) $x $y [$iterm getNet]]
    move_loads [list $iterm] [[$cell getFirstOutput] getNet]
    lappend held [[$cell getFirstOutput] getNet]
    incr hold_cells
    estimate_parasitics -placement
  }
  set hold [pin_slack $iterm min]
  set setup [pin_slack $iterm max]
  puts [format "Ready tree: %-28s hold slack %6s ps, setup slack %6s ps" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}] [expr {$setup eq "" ? "-" : [format %.1f $setup]}]]
}
puts "Ready tree: $hold_cells hold cells"
legalize

# ------------------------------------------------------------------------------
# Held against the repairs
# ------------------------------------------------------------------------------
# The repairs of the clock tree and routing stages neither rebuffer nor
# resize the buffers. The ECO releases them, because its flavour swaps
# change cells in place.
foreach net $held {
  $net setDoNotTouch 1
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match rec_tready_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr cells
  }
}
puts "Ready tree: $cells cells and [llength $held] nets held"

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------
puts "Timing after the tree, ideal clocks"
report_timing_summary

foreach {corner check} {slow max fast min} {
  set path [find_timing_paths -from [get_ports rec_tready] -path_delay $check -corner $corner]
  puts [format "Ready tree: rec_tready %s slack at %s %.1f ps, ideal clocks, to %s" \
    [expr {$check eq "max" ? "setup" : "hold"}] $corner [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  report_checks -from [get_ports rec_tready] -path_delay $check -corner $corner -fields {fanout cap slew} -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
