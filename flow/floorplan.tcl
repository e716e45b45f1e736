# ==============================================================================
# floorplan.tcl : die and core from the scan netlist
# ==============================================================================

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------
# The core holds the scan netlist and the macros at TDEC_UTILIZATION percent,
# as a TDEC_ASPECT to 1 rectangle. Its height is a whole number of row pairs so
# that the M1 and M2 rails start and end on the same supply.
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

set aspect [expr {double($::env(TDEC_ASPECT))}]
set core_area [expr {$area * 100.0 / $::env(TDEC_UTILIZATION)}]
set row_pair 0.54
set site 0.054
set margin_y 1.08
set margin_x [expr {$margin_y * $aspect}]

set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($die_height * $aspect / (2 * $site)) * 2 * $site}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: %.0f um2 of cells and macros, die %s, core %s" \
  $area $::env(DIE_AREA) $::env(CORE_AREA)]
