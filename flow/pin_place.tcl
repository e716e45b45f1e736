# ==============================================================================
# pin_place.tcl : pin regions by interface and edge
# ==============================================================================

# The flow's place_pins then orders the pins inside each region, M4 on the
# west and east edges and M5 on the north and south edges.
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $microns}]
set die_height [expr {double([$die yMax]) / $microns}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# ------------------------------------------------------------------------------
# Lanes, west edge
# ------------------------------------------------------------------------------
# Each lane's pins face its own buffer, which spans the lane's pins exactly
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {g_lane\\?\[(\d+)} [$inst getName] -> lane]} continue
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $microns}]
  set high [expr {double([$box yMax]) / $microns}]
  set_io_pin_constraint -region left:[span $low $high] \
    -pin_names [ports [list rx_clk$lane rx_rst_n$lane lane${lane}_*]]
  incr lanes
}
if {$lanes != 4} {
  error "found $lanes lane buffers, expected 4"
}

# ------------------------------------------------------------------------------
# Record and configuration streams, east edge
# ------------------------------------------------------------------------------
set split [expr {$die_height * 2 / 3}]
set_io_pin_constraint -region right:[span 0 $split] -pin_names [ports rec_*]
set_io_pin_constraint -region right:[span $split $die_height] -pin_names [ports cfg_*]

# ------------------------------------------------------------------------------
# Core clock and reset, middle of the north edge
# ------------------------------------------------------------------------------
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[span [expr {$middle - 5}] [expr {$middle + 5}]] \
  -pin_names [ports {core_clk core_rst_n}]

# ------------------------------------------------------------------------------
# Test, south edge
# ------------------------------------------------------------------------------
set_io_pin_constraint -region bottom:[span [expr {$die_width * 0.3}] [expr {$die_width * 0.7}]] \
  -pin_names [ports {scan_en test_mode scan_in* scan_out*}]
