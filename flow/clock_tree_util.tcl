# ==============================================================================
# clock_tree_util.tcl : net walks and summaries for the tree scripts
# ==============================================================================

proc dbu_to_um {value} {
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double($value) / $microns}]
}

# Whether an instance is a buffer or an inverter of the library
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer at x y (um) that takes over every load of a net and drives them
# on a new net
proc add_repeater {name master_name net_name new_net_name x y} {
  set block [ord::get_db_block]
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $inst setPlacementStatus PLACED

  set new_net [odb::dbNet_create $block $new_net_name]
  $new_net setSigType CLOCK
  foreach load [input_loads $net] {
    $load disconnect
    $load connect $new_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  return $new_net
}

# Mean location of the loads of a net, in microns, and their count
proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "net [$net getName] has no loads"
  }
  return [list [dbu_to_um [expr {$sum_x / $count}]] [dbu_to_um [expr {$sum_y / $count}]] $count]
}

# Nets under a clock net that drive registers, reached through repeaters
# only. Clock gates end the walk, so their subtrees are left out, and the
# tree builder's dummy loads drive nothing.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf net under root whose driver is nearest to the pin
proc nearest_leaf {root iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net under [$root getName] for [[$iterm getInst] getName]"
  }
  return $best
}

# Worst setup and hold slack and total negative slack at each corner, in ps
proc report_timing_summary {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "Timing %-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner $setup $setup_tns $hold $hold_tns]
  }
}

# The named subtree that a clock pin hangs under, found by walking up
# through repeaters, or "" for none of them
proc subtree_of {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    if {[$net getName] in $roots} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# A buffer in front of one input pin, placed beside the pin's instance
proc delay_pin {iterm master_name name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $delayed
    }
  }
  return $inst
}

# Hold buffers by the class of the endpoint that they delay, and how many of
# each class sit on an endpoint whose setup slack (the worst over the loaded
# corners, SS) is below setup_room ps. A buffer is followed forward through
# the other buffers of the list to the pins that end its chain.
proc hold_buffer_table {buffers setup_room} {
  set listed {}
  foreach inst $buffers {
    dict set listed [$inst getName] 1
  }
  set table {}
  foreach inst $buffers {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "hold buffer [$inst getName] drives no net"
    }
    set pending [list [$output getNet]]
    set ends {}
    set ports 0
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      incr ports [llength [$net getBTerms]]
      foreach load [input_loads $net] {
        set load_inst [$load getInst]
        if {[dict exists $listed [$load_inst getName]]} {
          set next [$load_inst getFirstOutput]
          if {$next ne "NULL" && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        } else {
          lappend ends $load
        }
      }
    }
    set class other
    set slack 1e9
    if {$ports} {
      set class "output port"
      foreach bterm [[$output getNet] getBTerms] {
        set slack [expr {min($slack, [get_property [get_ports [$bterm getName]] slack_max])}]
      }
    }
    foreach end $ends {
      set master [[$end getInst] getMaster]
      set pin_name [[$end getMTerm] getName]
      if {[$master isBlock]} {
        set class "SRAM input"
      } elseif {[string match ICG* [$master getName]]} {
        set class "clock-gate enable"
      } elseif {$pin_name eq "SI"} {
        set class "scan input"
      } elseif {$pin_name eq "SE"} {
        set class "scan enable"
      } elseif {$pin_name eq "D"} {
        set class "register data"
      }
      set pin [get_pins [[$end getInst] getName]/$pin_name]
      set end_slack [get_property $pin slack_max]
      if {[string is double -strict $end_slack]} {
        set slack [expr {min($slack, $end_slack)}]
      }
    }
    if {![dict exists $table $class]} {
      dict set table $class {0 0}
    }
    lassign [dict get $table $class] count tight
    incr count
    if {$slack < $setup_room} {
      incr tight
    }
    dict set table $class [list $count $tight]
  }
  set total 0
  set total_tight 0
  puts [format "Hold buffers: %-20s %6s %s" class count "setup slack below $setup_room ps"]
  dict for {class entry} $table {
    lassign $entry count tight
    puts [format "Hold buffers: %-20s %6d %6d" $class $count $tight]
    incr total $count
    incr total_tight $tight
  }
  puts [format "Hold buffers: %-20s %6d %6d" total $total $total_tight]
}

# Early arrival of a macro's clock pin less the median early arrival of the
# core_clk registers that launch into its other inputs
proc macro_tap_offset {clock_pin launchers} {
  set arrivals [lsort -real [lmap pin $launchers {get_property $pin arrival_min_rise}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  return [expr {[get_property $clock_pin arrival_min_rise] - $median}]
}

# Each core_clk SRAM clock buffer (clkbuf_macro_N) moves up the tree one level
# at a time while its pin is more than step ps later than its launching
# registers, and the move is kept when it brings the two nearer or leaves
# the pin at most early ps before them. An early SRAM clock costs setup only
# on the SRAM's inputs and gives it to its read data. Clocks must be
# propagated.
proc level_macro_taps {step early} {
  set block [ord::get_db_block]
  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_macro_* [$buffer getName]]} continue
    set loads [input_loads [[$buffer getFirstOutput] getNet]]
    if {[llength $loads] != 1} {
      error "[$buffer getName] drives [llength $loads] pins, expected one SRAM clock pin"
    }
    set iterm [lindex $loads 0]
    set macro [[$iterm getInst] getName]
    set clock_pin [get_pins $macro/[[$iterm getMTerm] getName]]
    set clocks [lmap clock [get_property $clock_pin clocks] {get_property $clock full_name}]
    if {"core_clk" ni $clocks} continue

    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
      if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
        lappend inputs $pin
      }
    }
    set launchers {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      set cell [get_full_name [get_cells -quiet -of_objects $start]]
      if {$cell eq $macro || ![dict exists $register_clock_pins $cell]} continue
      set pin [dict get $register_clock_pins $cell]
      if {"core_clk" in [lmap clock [get_property $pin clocks] {get_property $clock full_name}]} {
        lappend launchers $pin
      }
    }
    if {![llength $launchers]} {
      puts "Clock tap: $macro has no core_clk launching register"
      continue
    }

    set offset [macro_tap_offset $clock_pin $launchers]
    set start_offset $offset
    set levels 0
    set note ""
    while {$offset > $step} {
      set input [$buffer findITerm A]
      set parent_net [$input getNet]
      set driver [$parent_net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        set note ", no buffer above"
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $above
      estimate_parasitics -placement
      set moved [macro_tap_offset $clock_pin $launchers]
      if {abs($moved) >= abs($offset) && ($moved > 0 || -$moved > $early)} {
        $input disconnect
        $input connect $parent_net
        estimate_parasitics -placement
        set note [format ", %+.1f ps one level up" $moved]
        break
      }
      set offset $moved
      incr levels
    }
    puts [format "Clock tap: %s %d launching registers, early arrival %+.1f ps from their median, %+.1f ps after %d levels up%s" \
      $macro [llength $launchers] $start_offset $offset $levels $note]
  }
}
