# ==============================================================================
# scan_reorder.tcl : scan chains restitched by clock leaf
# ==============================================================================

# Runs between the tree and its repair, in a session of its own, because
# repair_design crashed on a database whose cells had been removed in the
# same session. The chains of placement follow the cells alone, so a hop
# between two leaf buffers carries their skew and needs hold buffers. Here
# the flops of one leaf buffer shift one after the other, and the leaves are
# visited in placement order, so most hops stay under one leaf. A hop to
# another leaf goes to an earlier clock wherever the order allows, so that
# its skew adds to the hold slack instead of taking from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_tree.odb 3_place.sdc
source $::env(TDEC_FLOW_DIR)/scan_util.tcl
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set units [scan_units $block]

# ------------------------------------------------------------------------------
# Leaves of each domain
# ------------------------------------------------------------------------------
# A unit belongs to the leaf of its first flop. A leaf stands at the mean
# location of its units, and its clock arrives when it reaches the first.
proc leaves_of {units} {
  set members {}
  foreach unit $units {
    set leaf [[[lindex $unit 2 0] findITerm CLK] getNet]
    dict lappend members [$leaf getName] $unit
  }
  set leaves {}
  dict for {name leaf_units} $members {
    set sum_x 0.0
    set sum_y 0.0
    set flops 0
    foreach unit $leaf_units {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
      incr flops [llength [lindex $unit 2]]
    }
    set count [llength $leaf_units]
    set first [lindex $leaf_units 0 2 0]
    set pin [get_pins -of_objects [get_cells [$first getName]] -filter "name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [$first getName]"
    }
    dict set ::leaf_arrivals $name $arrival
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops $leaf_units $arrival]
  }
  return $leaves
}

# Units of one leaf, each next the nearest to the last, from x y
proc leaf_order {leaf_units x y} {
  set ordered {}
  while {[llength $leaf_units]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $leaf_units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $leaf_units $best]
    set leaf_units [lreplace $leaf_units $best $best]
    lappend ordered $unit
    lassign $unit x y
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Leaf order
# ------------------------------------------------------------------------------
# The leaves of a domain are cut into one strip for each chain, of equal flop
# count from west to east. A strip is walked north through its western half
# and back south through its eastern half, so each chain begins and ends near
# its test pins on the south edge. Each half is cut into segments
# TDEC_SCAN_SEGMENT high, and inside a segment the leaves follow from the
# latest clock to the earliest.
proc segment_order {leaves direction} {
  set height [expr {$::env(TDEC_SCAN_SEGMENT) * $::microns}]
  set segments {}
  foreach leaf $leaves {
    dict lappend segments [expr {int([lindex $leaf 1] / $height)}] $leaf
  }
  set keys [lsort -integer [dict keys $segments]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set ordered {}
  foreach key $keys {
    lappend ordered {*}[lsort -real -decreasing -index 4 [dict get $segments $key]]
  }
  return $ordered
}

proc domain_order {units strips} {
  set leaves [lsort -real -index 0 [leaves_of $units]]
  set total 0
  foreach leaf $leaves {
    incr total [lindex $leaf 2]
  }
  set groups {}
  set group {}
  set filled 0
  set strip 0
  foreach leaf $leaves {
    lappend group $leaf
    incr filled [lindex $leaf 2]
    if {$filled >= ($strip + 1) * $total / double($strips) && $strip < $strips - 1} {
      lappend groups $group
      set group {}
      incr strip
    }
  }
  lappend groups $group

  set ordered {}
  set x 0
  set y 0
  foreach group $groups {
    set half [expr {([llength $group] + 1) / 2}]
    set west [segment_order [lrange $group 0 $half-1] north]
    set east [segment_order [lrange $group $half end] south]
    foreach leaf [concat $west $east] {
      set leaf_units [leaf_order [lindex $leaf 3] $x $y]
      lappend ordered {*}$leaf_units
      lassign [lindex $leaf_units end] x y
    }
  }
  return $ordered
}

# The ordered units are cut into chains whose lengths differ by one flop at
# most. Where a two-flop synchronizer unit would cross a cut, the next
# single flop is taken ahead of it, so a cut never parts the two stages.
proc cut_chains {ordered count} {
  set total 0
  foreach unit $ordered {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set flops {}
    while {[llength $flops] < $target} {
      if {![llength $ordered]} {
        error "scan reorder ran out of units in chain $chain"
      }
      set unit [lindex $ordered 0]
      set index 0
      if {[llength $flops] + [llength [lindex $unit 2]] > $target} {
        set index -1
        set position 0
        foreach candidate $ordered {
          if {[llength [lindex $candidate 2]] == 1} {
            set index $position
            break
          }
          incr position
        }
        if {$index < 0} {
          error "scan reorder finds no single flop to close chain $chain"
        }
        set unit [lindex $ordered $index]
      }
      set ordered [lreplace $ordered $index $index]
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains $flops
  }
  if {[llength $ordered]} {
    error "scan reorder left [llength $ordered] units off the chains"
  }
  return $chains
}

set leaf_arrivals {}
set chains {}
set chain 0
foreach flops [cut_chains [domain_order [dict get $units core_clk] 8] 8] {
  dict set chains $chain [list core_clk $flops]
  incr chain
}
foreach lane {0 1 2 3} {
  set flops [lindex [cut_chains [domain_order [dict get $units rx_clk$lane] 1] 1] 0]
  dict set chains [expr {8 + $lane}] [list rx_clk$lane $flops]
}

# ------------------------------------------------------------------------------
# Old chain nets
# ------------------------------------------------------------------------------
# Every scan input is taken off its net, and a buffer or inverter that is left
# without a load is removed with its output net, along the whole repair chain
# of an old hop. Port buffers stay, because their nets are joined again below.
foreach unit [concat {*}[dict values $units]] {
  foreach inst [lindex $unit 2] {
    [$inst findITerm SI] disconnect
  }
}
for {set chain 0} {$chain < 12} {incr chain} {
  [[$block findInst scan_out_buffer_$chain] findITerm A] disconnect
}

proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {[string match scan_*_buffer_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [has_load $net]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "Scan reorder: $removed buffers of the old chains removed"

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# A chain starts at its scan_in buffer and its last flop drives its scan_out
# buffer. The first stage of a synchronizer is never last, because its unit
# always brings the second stage after it.
set hops 0
set leaf_changes 0
set later_hops 0
dict for {chain entry} $chains {
  lassign $entry clock flops
  set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set previous_leaf ""
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
      if {[dict exists $leaf_arrivals [$leaf getName]] && [dict exists $leaf_arrivals [$previous_leaf getName]]
          && [dict get $leaf_arrivals [$leaf getName]] > [dict get $leaf_arrivals [$previous_leaf getName]]} {
        incr later_hops
      }
    }
    set previous_leaf $leaf
    incr hops
  }
  set last [[lindex $flops end] getName]
  if {[string first _sync.stage1 $last] >= 0} {
    error "chain $chain ends on the first stage $last"
  }
  [[$block findInst scan_out_buffer_$chain] findITerm A] connect $previous
}
puts "Scan reorder: $hops flops, $leaf_changes hops between two leaves, $later_hops of them to a later clock"
write_chain_list $::env(RESULTS_DIR)/scan_chains.txt flow/scan_reorder.tcl $chains
write_db $::env(RESULTS_DIR)/4_1_scan.odb
