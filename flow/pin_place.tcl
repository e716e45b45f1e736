# ==============================================================================
# pin_place.tcl : pin order by interface, in bus-bit order
# ==============================================================================

# Every pin is placed here and fixed, so the flow's place_pins that follows
# finds none left to order. West and east pins are on M4 and north and south
# pins on M5, each on a routing track. Within an interface the pins are
# spread evenly over its span, at a whole number of tracks, and never closer
# than TDEC_PIN_TRACKS tracks: the neighbour's router then reaches every pin
# on its own track with a free track between two pins for its via and
# line-end spacing.
# The flow sources this file inside a procedure, so the procedures below
# find the block and the units themselves.
set block [ord::get_db_block]
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Track positions of a layer across the edge, in microns
proc track_grid {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  return [list [expr {$origin / $microns}] [expr {$step / $microns}] $count]
}

proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Slots is a list of port names in order from low to high coordinate, with ""
# for a free slot. The slots are spread over low to high, one pitch apart,
# with half a pitch at each end.
proc place_group {edge slots low high {keep_out {}}} {
  set block [ord::get_db_block]
  set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set min_tracks $::env(TDEC_PIN_TRACKS)
  set layer [expr {$edge in {left right} ? "M4" : "M5"}]
  lassign [track_grid $layer] origin step count
  set tracks [expr {int(($high - $low) / [llength $slots] / $step)}]
  if {$tracks < $min_tracks} {
    error "pin group from [lindex $slots 0] needs [llength $slots] slots in [format %.2f [expr {$high - $low}]] um, under $min_tracks tracks each"
  }
  set pitch [expr {$tracks * $step}]
  set first [expr {$low + ($high - $low - ([llength $slots] - 1) * $pitch) / 2}]
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / $microns}]
  set die_y [expr {[$die yMax] / $microns}]
  set index 0
  foreach name $slots {
    set position [expr {$first + $index * $pitch}]
    incr index
    if {$name eq ""} continue
    set track [expr {round(($position - $origin) / $step)}]
    while {[track_blocked [expr {$origin + $track * $step}] $keep_out]} {
      incr track
    }
    set position [expr {$origin + $track * $step}]
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name not found"
    }
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list $die_x $position] }
      bottom { set location [list $position 0] }
      top    { set location [list $position $die_y] }
    }
    set size [expr {$edge in {left right} ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
  set named [lsearch -all -inline -not -exact $slots ""]
  puts [format "Pins: %-14s %3d slots on %s %s, pitch %.3f um (%d tracks)" \
    [lindex $named 0] [llength $slots] $edge $layer $pitch $tracks]
}

# A vertical pin track that would meet an M5 supply strap inside the core
proc track_blocked {x spans} {
  foreach span $spans {
    lassign $span low high
    if {$x > $low && $x < $high} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Lanes, west edge
# ------------------------------------------------------------------------------
# Each lane's pins face its own buffer and span it exactly. rx_clkN stands in
# the middle of its lane with two free slots on each side, so that the clock
# wire from the PHY has free tracks beside it.
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {g_lane\\?\[(\d+)} [$inst getName] -> lane]} continue
  set box [$inst getBBox]
  set slots [concat \
    [bus lane${lane}_header 0 1] [bus lane${lane}_data 0 15] \
    [list "" "" rx_clk$lane "" ""] \
    [bus lane${lane}_data 16 31] [list lane${lane}_valid rx_rst_n$lane]]
  place_group left $slots [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]
  incr lanes
}
if {$lanes != 4} {
  error "found $lanes lane buffers, expected 4"
}

# ------------------------------------------------------------------------------
# Record and configuration streams, east edge
# ------------------------------------------------------------------------------
# The record stream holds the southern two thirds and the configuration
# stream the northern third. rec_tready is the one port that is not
# registered, and it enables both output registers, so the handshake pins
# stand in the middle of the record pins.
set die_height [expr {[$die yMax] / $microns}]
set split [expr {$die_height * 2 / 3}]
set slots [concat [bus rec_tdata 0 63] [bus rec_tkeep 0 15] [bus rec_tuser 0 7] \
  [list rec_tlast rec_tvalid rec_tready] [bus rec_tdata 64 127]]
place_group right $slots 0 $split

set slots [concat [bus cfg_tdata 0 63] [list cfg_tlast cfg_tvalid cfg_tready]]
place_group right $slots $split $die_height

# ------------------------------------------------------------------------------
# North and south edges
# ------------------------------------------------------------------------------
# The M5 pins keep clear of the core grid's M5 strap pairs, so that a pin's
# wire can run straight into the core.
set core_x [expr {[$core xMin] / $microns}]
set straps {}
for {set x [expr {$core_x + 0.3}]} {$x < [$core xMax] / $microns} {set x [expr {$x + 5.4}]} {
  lappend straps [list [expr {$x - 0.1}] [expr {$x + 0.312 + 0.1}]]
}

# Core clock and reset in the middle of the north edge, the clock with two
# free slots on each side
set die_width [expr {[$die xMax] / $microns}]
set middle [expr {$die_width / 2}]
place_group top [list "" "" core_clk "" core_rst_n] [expr {$middle - 2.5}] [expr {$middle + 2.5}] $straps

# Test pins on the south edge. The core chains shift strips of equal flop
# count from west to east, so the edge is cut into eight spans and each core
# chain's pins stand in its own span. The lane chains lie in the west strip
# and share the first span, and the enables stand in the middle.
set span [expr {$die_width / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set slots {}
  if {$chain == 0} {
    foreach lane_chain {8 9 10 11} {
      lappend slots "scan_in\[$lane_chain\]" "scan_out\[$lane_chain\]"
    }
  }
  if {$chain == 4} {
    lappend slots scan_en test_mode
  }
  lappend slots "scan_in\[$chain\]" "scan_out\[$chain\]"
  place_group bottom $slots [expr {$chain * $span}] [expr {($chain + 1) * $span}] $straps
}

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# ------------------------------------------------------------------------------
# Bank output registers held at their pins for global placement
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] bank_registers.tcl]
fix_bank_registers
