# ==============================================================================
# eco_route.tcl : stronger drivers for the last slew misses
# ==============================================================================

# A driver whose pins stay over their slew limit after the flavour swaps is
# replaced by the next stronger size of its cell. That size is wider, so the
# driver is legalized alone and its nets are routed again by an incremental
# global and detailed route, while every other wire stays as it is.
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
if {[llength $drivers]} {
  error "drivers still over the slew limit after three sizes: $drivers"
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
