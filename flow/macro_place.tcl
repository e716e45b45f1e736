# ==============================================================================
# macro_place.tcl : lane buffers, code-map banks and return stacks
# ==============================================================================

# Every macro has its pins on its west edge on M4. R0 faces them west and MY
# faces them east.
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $microns}]
set core_ly [expr {double([$core yMin]) / $microns}]
set core_ux [expr {double([$core xMax]) / $microns}]
set core_uy [expr {double([$core yMax]) / $microns}]
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]
set halo $::env(TDEC_MACRO_HALO)

# Instances of one master, keyed by the index of the generate block they sit in
proc macros_by_index {master_name block_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp "${block_name}\\\\?\\\[(\\d+)" [$inst getName] -> index]} {
      error "[$inst getName] is a $master_name outside any $block_name block"
    }
    dict set found $index $inst
  }
  return $found
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set master [$inst getMaster]
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]]
}

# Four lanes, four banks and three or four engines
set lanes [macros_by_index fakeregfile_64x64 g_lane]
set banks [macros_by_index fakeram_256x64 g_bank]
set stacks [macros_by_index fakeram7_128x64 g_engine]
if {[dict size $lanes] != 4 || [dict size $banks] != 4 || [dict size $stacks] ni {3 4}} {
  error "found [dict size $lanes] lane buffers, [dict size $banks] banks and [dict size $stacks] return stacks"
}

# ------------------------------------------------------------------------------
# Lane column
# ------------------------------------------------------------------------------
# Each lane owns a quarter of the core height, lane 0 southernmost. Its buffer
# is centred in that band, just east of the west strip, pins facing west.
set band [expr {($core_uy - $core_ly) / 4}]
dict for {lane inst} $lanes {
  lassign [size_of $inst] width height
  set x [expr {$core_lx + $::env(TDEC_WEST_STRIP)}]
  set y [expr {$core_ly + ($lane + 0.5) * $band - $height / 2}]
  place_at $inst $x $y R0
}

# ------------------------------------------------------------------------------
# Code-map banks
# ------------------------------------------------------------------------------
# Two back-to-back columns at the centre of the core. Banks 0 and 1 form the
# western column, pins west, and banks 2 and 3 the eastern one, pins east. The
# banks of a column are split by a channel for the pins at their ends.
set bank_channel [expr {4 * $halo}]
dict for {bank inst} $banks {
  lassign [size_of $inst] width height
  if {$bank < 2} {
    set x [expr {$center_x - $width}]
    set orientation R0
  } else {
    set x $center_x
    set orientation MY
  }
  if {$bank % 2 == 0} {
    set y [expr {$center_y + $bank_channel / 2}]
  } else {
    set y [expr {$center_y - $bank_channel / 2 - $height}]
  }
  place_at $inst $x $y $orientation
  set cluster_top [expr {$center_y + $bank_channel / 2 + $height}]
  set cluster_bottom [expr {$center_y - $bank_channel / 2 - $height}]
  set bank_width $width
}

# ------------------------------------------------------------------------------
# Return stacks
# ------------------------------------------------------------------------------
# Engines 0 and 1 sit west of the banks and engines 2 and 3 east of them, the
# even engine to the north. Each return stack is placed on the cluster's north
# or south side, clear of the banks' pin edge, with its pins facing its engine.
dict for {engine inst} $stacks {
  lassign [size_of $inst] width height
  if {$engine < 2} {
    set x [expr {$center_x - $bank_width - $bank_channel - $width}]
    set orientation R0
  } else {
    set x [expr {$center_x + $bank_width + $bank_channel}]
    set orientation MY
  }
  if {$engine % 2 == 0} {
    set y [expr {$core_uy - 2 * $halo - $height}]
    if {$y < $cluster_top + 2 * $halo} {
      error "return stack $engine does not fit north of the banks"
    }
  } else {
    set y [expr {$core_ly + 2 * $halo}]
    if {$y + $height > $cluster_bottom - 2 * $halo} {
      error "return stack $engine does not fit south of the banks"
    }
  }
  place_at $inst $x $y $orientation
}
