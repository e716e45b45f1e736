# ==============================================================================
# floorplan.tcl : die and core from the scan netlist
# ==============================================================================

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------
# The outline was set at RTL freeze (54% of the core at 1.25 to 1 then) and
# every release keeps it, so the die is TDEC_DIE_WIDTH by TDEC_DIE_HEIGHT and
# the utilization follows from the netlist. The core's height is a whole
# number of row pairs, so that the M1 and M2 rails start and end on the same
# supply.
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}
set die_width $::env(TDEC_DIE_WIDTH)
set die_height $::env(TDEC_DIE_HEIGHT)
set row_pair 0.54
set margin_y 1.08
set margin_x [expr {$margin_y * $die_width / $die_height}]
set margin_x [expr {round($margin_x / 0.054) * 0.054}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {abs($core_height / $row_pair - round($core_height / $row_pair)) > 1e-6} {
  error "core height $core_height um is not a whole number of row pairs"
}
set core_area [expr {($die_width - 2 * $margin_x) * $core_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: %.0f um2 of cells and macros, %.1f%% of the core, die %s, core %s" \
  $area [expr {100.0 * $area / $core_area}] $::env(DIE_AREA) $::env(CORE_AREA)]
