# ==============================================================================
# cts.tcl : clock trees of every domain
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TDEC_FLOW_DIR)/clock_tree_util.tcl

set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The tree is estimated on M5, which has 19 ohm/um against the platform's
# clock figure of 51
set_wire_rc -clock -layer M5

set clock_buffer $::env(TDEC_CLOCK_BUFFER)
set trunk_buffer $::env(TDEC_TRUNK_BUFFER)
set clock_sdc $::env(TDEC_CLOCK_SDC)

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own and clock them
# apart from their registers. Their clock pins are therefore taken off the
# clock nets here and hung on a leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins set aside"
if {[llength $macro_clock_pins] != 15} {
  error "expected 15 macro clock pins (11 on core_clk, one wclk for each lane), found [llength $macro_clock_pins]"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Every gate of the RTL sits on the core_clk trunk: one for each engine and
# one for each engine's hart-queue entries. Each gate is moved to the centre
# of the registers it drives, so that its subtree starts where its sinks are.
# The RTL's ICGx1 in RVT is too slow at the head of a subtree of 1,600 or more
# sinks and is swapped for a stronger gate of the same function, in SLVT like
# the tree buffers.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no clock gates found"
}
set gate_master [[ord::get_db] findMaster $::env(TDEC_CLOCK_GATE)]
foreach inst $gates {
  set clock_pin [[$inst findITerm CLK] getNet]
  if {$clock_pin eq "NULL" || [$clock_pin getName] ne "core_clk"} {
    error "clock gate [$inst getName] is not driven from the core_clk port"
  }
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  lassign [load_centre $gated] x y count
  place_inst -name [$inst getName] -location [list $x $y] -status PLACED
  puts [format "Clock tree: %s at %.1f %.1f for %d sinks" [$inst getName] $x $y $count]
}

# ------------------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------------------
# core_clk enters in the middle of the north edge. A trunk runs from the pin
# to one buffer at the die centre, in the channel between the code-map
# banks, which drives every clock gate and one more buffer at the centre of
# the ungated registers. That buffer stands in the ungated branch where a
# gate stands in each gated branch, so all subtrees start at about the same
# latency.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $microns}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $microns}]

set tree_net [add_repeater core_clk_trunk $trunk_buffer core_clk core_clk_tree \
  $centre_x $centre_y]

set registers_net [odb::dbNet_create $block core_clk_registers]
$registers_net setSigType CLOCK
foreach load [input_loads $tree_net] {
  if {[string match ICG* [[[$load getInst] getMaster] getName]]} continue
  $load disconnect
  $load connect $registers_net
}
lassign [load_centre $registers_net] x y count
set registers_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] core_clk_registers_root]
$registers_buffer setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
$registers_buffer setPlacementStatus PLACED
foreach iterm [$registers_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $tree_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $registers_net
  }
}
puts [format "Clock tree: core_clk_registers_root at %.1f %.1f for %d sinks" $x $y $count]

# ------------------------------------------------------------------------------
# Gate groups
# ------------------------------------------------------------------------------
# The parser's slot gates and each engine's record gates drive subtrees of 64
# to 200 registers. A unit's small gates hang on one buffer at their centre,
# so that the trunk takes one load per unit instead of one per gate, and the
# balance step delays the group as a whole.
set groups [dict create]
foreach inst $gates {
  lassign [load_centre [[$inst findITerm GCLK] getNet]] x y count
  if {$count >= $::env(TDEC_GROUP_SINKS)} continue
  dict lappend groups [lindex [split [$inst getName] .] 0] $inst
}
dict for {unit members} $groups {
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $unit _] _]
  set group_net [odb::dbNet_create $block core_clk_group_$label]
  $group_net setSigType CLOCK
  foreach inst $members {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $group_net
  }
  lassign [load_centre $group_net] x y count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] core_clk_group_${label}_root]
  $buffer setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tree_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $group_net
    }
  }
  puts [format "Clock tree: core_clk_group_%s_root at %.1f %.1f for %d gates" $label $x $y $count]
}

# SRAM pins taken off core_clk belong to the ungated registers
set relabelled {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  if {[$net getName] eq "core_clk"} {
    set net $registers_net
  }
  lappend relabelled [list $iterm $net]
}
set macro_clock_pins $relabelled
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
repair_clock_inverters

# Left to find the roots itself, the tree builder puts the gates on a macro
# tree of its own and delays the ungated registers to match, so each subtree
# is named and their balance rests on the gate and the register buffer
# above. It cannot find the gated nets by their escaped names, so each is
# renamed after its gate's instance first (core_clk_g_engine_0_u_entry_gate
# for g_engine[0].u_entry_gate).
set subtrees [list core_clk_registers]
foreach inst $gates {
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {[./]u_icg$} [$inst getName] {}] _] _]
  set gated [[$inst findITerm GCLK] getNet]
  $gated rename core_clk_$label
  lappend subtrees [$gated getName]
  puts "Clock tree: subtree [$gated getName] under [$inst getName]"
}
foreach lane {0 1 2 3} {
  lappend subtrees rx_clk$lane
}

clock_tree_synthesis \
  -clk_nets $subtrees \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $::env(TDEC_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TDEC_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Registers on branch nets
# ------------------------------------------------------------------------------
# The tree builder can leave a register on a branch net, one or more levels
# above the leaves of its subtree. In run 16 engine 0's r_lost hung on a
# third-level net and was the earliest core_clk sink at both corners, 31 ps
# ahead of the next one at SS, and it alone put the skew over its limit.
# Each such register is moved to the nearest leaf net of its subtree, before
# the SRAM pins look for theirs.
set strays {}
foreach root $subtrees {
  set root_net [$block findNet $root]
  foreach net [leaf_nets $root_net] {
    set branches 0
    set sinks {}
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr branches
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {!$branches} continue
    foreach iterm $sinks {
      lappend strays [list $iterm $root_net]
      $iterm disconnect
    }
  }
}
foreach entry $strays {
  lassign $entry iterm root
  set leaf [nearest_leaf $root $iterm]
  $iterm connect $leaf
  puts "Clock tree: [[$iterm getInst] getName] moved from a branch net of [$root getName] to [$leaf getName]"
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each pin gets a leaf buffer of its own beside it, driven from the net above
# the nearest leaf under the net it came from. The buffer is then a sibling
# of that leaf's buffer, at about the same latency, and the long wire from a
# shared leaf to the macro edge does not slow the clock pin's edge. A return
# stack so stays behind its engine's gate and a wclk pin on its own lane clock.
set macro_buffers 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  set leaf [nearest_leaf $net $iterm]
  set parent $leaf
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set name clkbuf_macro_$macro_buffers
  incr macro_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name from net [$parent getName]"
}

detailed_placement
estimate_parasitics -placement
report_cts

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
