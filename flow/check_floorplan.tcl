# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets on the placed design
# ==============================================================================

# TDEC_FLOORPLAN and TDEC_PLACED may name other databases than the flow's own.
set results $::env(RESULTS_DIR)
set floorplan_file [expr {[info exists ::env(TDEC_FLOORPLAN)] ? $::env(TDEC_FLOORPLAN) : "$results/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(TDEC_PLACED)] ? $::env(TDEC_PLACED) : "$results/3_place.odb"}]

set findings 0
proc finding {text} {
  global findings
  incr findings
  puts "FINDING: $text"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------
# Cells and macros over the core, taps aside, under the ceiling
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set scale [[$floorplan_db getTech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "Utilization at the floorplan: %.2f%%" $utilization]
if {$utilization > $::env(TDEC_MAX_UTILIZATION)} {
  finding [format "utilization %.2f%% is over %s%%" $utilization $::env(TDEC_MAX_UTILIZATION)]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, aspect %.4f" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $aspect]
if {abs($aspect / $::env(TDEC_ASPECT) - 1) > 0.005} {
  finding [format "die aspect %.4f is not %s to 1" $aspect $::env(TDEC_ASPECT)]
}
foreach {size setting} [list [$die dx] TDEC_DIE_WIDTH [$die dy] TDEC_DIE_HEIGHT] {
  if {abs([microns $size] - $::env($setting)) > 0.0005} {
    finding [format "die is %.3f um, not the outline's %s um (%s)" [microns $size] $::env($setting) $setting]
  }
}

# ------------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ------------------------------------------------------------------------------
# No cell but a tap lies within the halo of a macro. Each macro's pins face
# the cells that take its read data. Its inputs are left out, because the
# write data and address buses are shared between banks and buffered along
# the way.
set halo [expr {round($::env(TDEC_MACRO_HALO) * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      finding "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

foreach macro $macros {
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_x 0.0
  set pins 0
  set logic_x 0.0
  set loads 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set shape [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
    incr pins
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      set logic_x [expr {$logic_x + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
      incr loads
    }
  }
  if {!$pins || !$loads} {
    finding "[$macro getName] drives no logic"
    continue
  }
  set pin_side [expr {$pin_x / $pins < $middle ? "west" : "east"}]
  set logic_side [expr {$logic_x / $loads < $middle ? "west" : "east"}]
  puts [format "%-50s %-5s pins %s, logic %s" [$macro getName] [$macro getOrient] $pin_side $logic_side]

  # A lane buffer's pins face west towards the PHY and its write side, which
  # drive all of its inputs. Its read data goes both to the west strip and
  # towards the deskew (45 and 54 loads of lane 0 in run 08), so the side of
  # its outputs' loads says nothing of its orientation.
  if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    if {$pin_side ne "west"} {
      finding "[$macro getName] faces its pins $pin_side, away from its lane's pins in the west"
    }
  } elseif {$pin_side ne $logic_side} {
    finding "[$macro getName] faces its pins $pin_side, away from its logic in the $logic_side"
  }
}

# ------------------------------------------------------------------------------
# Pins by interface and edge
# ------------------------------------------------------------------------------
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# Edge, centre and layer of a port's first pin shape
proc pin_place {bterm} {
  global die_lx die_ly die_ux die_uy
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= $die_lx} {
    set edge west
  } elseif {[$box xMax] >= $die_ux} {
    set edge east
  } elseif {[$box yMin] <= $die_ly} {
    set edge south
  } elseif {[$box yMax] >= $die_uy} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

set lane_buffers {}
foreach macro $macros {
  if {[regexp {g_lane\\?\[(\d+)} [$macro getName] -> lane] && [[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    dict set lane_buffers $lane [$macro getBBox]
  }
}
set third [expr {$die_ly + ($die_uy - $die_ly) * 2 / 3}]
set middle_x [expr {($die_lx + $die_ux) / 2}]
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    finding "$name is not placed"
    continue
  }
  lassign [pin_place $bterm] edge x y layer
  if {$layer ni $allowed_layers} {
    finding "$name is on $layer"
  }
  if {[regexp {^(?:rx_clk|rx_rst_n|lane)(\d)} $name -> lane]} {
    set buffer [dict get $lane_buffers $lane]
    if {$edge ne "west" || $y < [$buffer yMin] || $y > [$buffer yMax]} {
      finding "$name is not on the west edge beside lane $lane's buffer"
    }
  } elseif {[string match rec_* $name]} {
    if {$edge ne "east" || $y > $third} {
      finding "$name is not in the southern two thirds of the east edge"
    }
  } elseif {[string match cfg_* $name]} {
    if {$edge ne "east" || $y < $third} {
      finding "$name is not in the northern third of the east edge"
    }
  } elseif {$name in {core_clk core_rst_n}} {
    if {$edge ne "north" || abs($x - $middle_x) > 0.1 * ($die_ux - $die_lx)} {
      finding "$name is not in the middle of the north edge"
    }
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    if {$edge ne "south"} {
      finding "$name is not on the south edge"
    }
  } else {
    finding "$name belongs to no interface"
  }
}

# Bus bits in order along their edge, and no two pins of one edge closer
# than TDEC_PIN_TRACKS routing tracks. The scan ports follow their chains'
# strips instead of their bit order.
set buses {}
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
  lassign [pin_place $bterm] edge x y layer
  set position [expr {$edge in {west east} ? $y : $x}]
  dict lappend edges $edge $position
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit] && ![string match scan_* $bus]} {
    dict lappend buses $bus [list $bit $position]
  }
}
dict for {bus bits} $buses {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit position
    if {$previous ne "" && $position <= $previous} {
      finding "$bus\[$bit\] is not beyond bit [expr {$bit - 1}] along its edge"
      break
    }
    set previous $position
  }
}
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count track
dict for {edge positions} $edges {
  set positions [lsort -integer $positions]
  for {set index 1} {$index < [llength $positions]} {incr index} {
    set gap [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
    if {$gap < $::env(TDEC_PIN_TRACKS) * $track} {
      finding "two pins on the $edge edge stand [microns $gap] um apart, under $::env(TDEC_PIN_TRACKS) tracks"
      break
    }
  }
}

# Lane 0 southernmost, then in order
set previous -1
foreach lane [lsort -integer [dict keys $lane_buffers]] {
  set low [[dict get $lane_buffers $lane] yMin]
  if {$low <= $previous} {
    finding "lane $lane's buffer is not north of lane [expr {$lane - 1}]'s"
  }
  set previous $low
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  finding "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni $allowed_layers} {
      finding "[$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# Every flop is a scan flop but those with an asynchronous reset, and every
# scan enable is driven
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      finding "[$inst getName] has a floating scan input"
    }
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    finding "[$inst getName] is a $master, not a scan flop"
  }
}
puts "Scan flops: $scan"
if {!$scan} {
  finding "no scan flops"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is traced back from its scan_out port through buffers and scan
# flops to its scan_in port. Chains 0 to 7 shift on core_clk and chain 8 + N
# on rx_clkN, every scan flop is on exactly one chain, and a synchronizer's
# first stage shifts only into its own second stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set on_chain {}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [expr {$chain < 8 ? "core_clk" : "rx_clk[expr {$chain - 8}]"}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set seen {}
  set reached 0
  while {$net ne "NULL"} {
    if {[$block findBTerm "scan_in\[$chain\]"] in [$net getBTerms]} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $on_chain $driver] || [dict exists $seen $driver]} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $driver
      dict set seen $driver 1
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {!$reached} {
    finding "scan chain $chain does not reach scan_in\[$chain\] ([llength $flops] flops traced)"
  }
  set clocks {}
  foreach inst $flops {
    dict set on_chain $inst $chain
    dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
  }
  if {[dict keys $clocks] ne [list $clock]} {
    finding "scan chain $chain shifts on [dict keys $clocks], not $clock"
  }

  # The flops were traced from the end, so each one's successor comes before it
  set successor ""
  foreach inst $flops {
    if {[string first _sync.stage1 [$inst getName]] >= 0} {
      set feeds 0
      if {$successor ne ""} {
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
          if {[$iterm getInst] eq $successor && [[$iterm getMTerm] getName] eq "D"} {
            set feeds 1
          }
        }
        if {!$feeds} {
          set next [[[$successor findITerm D] getNet] getName]
          foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set load [$iterm getInst]
            if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && [[[$load getFirstOutput] getNet] getName] eq $next} {
              set feeds 1
            }
          }
        }
      }
      if {!$feeds} {
        finding "synchronizer first stage [$inst getName] shifts into [expr {$successor eq {} ? {scan_out} : [$successor getName]}]"
      }
    }
    set successor $inst
  }
  puts [format "Scan chain %2d on %-8s %5d flops" $chain $clock [llength $flops]]
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    finding "scan flop [$inst getName] is on no chain"
  }
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
# Flops and clock cells are LVT, and SLVT is allowed on at most 35% of the
# cells, taps and fill aside
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
puts [format "Vt mix: %d LVT, %d RVT, %d SLVT (%.1f%% SLVT)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]
if {$slvt > 35.0} {
  finding [format "%.1f%% of the cells are SLVT" $slvt]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$findings} {
  puts "check_floorplan: FAIL, $findings findings"
  exit 1
}
puts "check_floorplan: PASS"
