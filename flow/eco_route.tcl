# ==============================================================================
# eco_route.tcl : stronger drivers for the last slew misses
# ==============================================================================

# A driver whose pins stay over their slew limit after the flavour swaps is
# replaced by the next stronger size of its cell, and its net is split where
# three sizes are not enough. The new and wider cells are legalized alone and
# their nets are routed again by an incremental global and detailed route,
# while every other wire stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_swap.odb 5_4_swap.sdc
source $::env(TDEC_FLOW_DIR)/eco_util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set drivers [slew_drivers]
puts "ECO route: [llength $drivers] drivers of pins over their slew limit"
if {![llength $drivers]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# ------------------------------------------------------------------------------
# Stronger sizes
# ------------------------------------------------------------------------------
# The next drive strength of the same cell and flavour, with or without the
# f of the ASAP7 names (BUFx5 is followed by BUFx6f)
proc stronger {master} {
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive flavour]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {![regexp "^${base}x(\\d+)f?_ASAP7_75t_${flavour}\$" [$other getName] -> other_drive]} continue
      if {$other_drive <= $drive} continue
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

source $::env(TDEC_FLOW_DIR)/global_route.tcl
remove_fillers
global_route -start_incremental

set resized {}
for {set pass 0} {$pass < 3 && [llength $drivers]} {incr pass} {
  foreach name $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set next [stronger [$inst getMaster]]
    if {$next eq "NULL"} {
      error "no stronger size for [$inst getName] ([[$inst getMaster] getName])"
    }
    puts "ECO route: [$inst getName] [[$inst getMaster] getName] -> [$next getName]"
    $inst swapMaster $next
    if {$inst ni $resized} {
      lappend resized $inst
    }
  }
  set drivers [slew_drivers]
}

# ------------------------------------------------------------------------------
# Split nets
# ------------------------------------------------------------------------------
# A driver still over the limit after three sizes drives a net whose wire,
# not the driver, makes the slow edges. The loads on the far side of the
# median, along the longer side of the loads' box, get a buffer of their own
# at their centre, of the driver's flavour.
proc split_net {inst index} {
  set block [ord::get_db_block]
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    error "[$inst getName] is over the slew limit with [llength $loads] load"
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [$inst getLocation] driver_x driver_y
  set driver [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set far [expr {abs([lindex $high end $axis] - $driver) > abs([lindex $low 0 $axis] - $driver) ? $high : $low}]

  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
  set buffer [odb::dbInst_create $block $master eco_split$index]
  set new_net [odb::dbNet_create $block eco_split${index}_net]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $new_net
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  puts "ECO route: [$inst getName] drives [expr {[llength $loads] - [llength $far]}] loads, eco_split$index [llength $far]"
  return $buffer
}

set split 0
foreach name $drivers {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lappend resized [split_net $inst $split]
  incr split
}

# ------------------------------------------------------------------------------
# Placement and routing of the resized drivers
# ------------------------------------------------------------------------------
# Every other cell is locked while the placement is legalized, so that only
# the resized drivers move
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
