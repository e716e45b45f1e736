# ==============================================================================
# check_views.tcl : reads the hand-off views back
# ==============================================================================

set views $::env(TDEC_VIEWS_DIR)
set work $::env(TDEC_VIEWS_WORK)
set log $views/check.log
set part abstract
if {[info exists ::env(TDEC_CHECK)]} {
  set part $::env(TDEC_CHECK)
}
set failures 0

proc note {text} {
  global log
  puts $text
  set file [open $log a]
  puts $file $text
  close $file
}

proc fail {text} {
  incr ::failures
  note "FAIL: $text"
}

proc finish {name} {
  if {$::failures} {
    note "$name: FAIL, $::failures findings"
    exit 1
  }
  note "$name: PASS"
  exit 0
}

# Finite timer value
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# Terminal shapes relative to the die
proc shapes {boxes} {
  global x0 y0
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
      [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  }
  return [lsort $found]
}

# Abstract pin shapes, already relative to the macro origin
proc master_shapes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# Everything that a read prints, and whether it has an error or a warning.
# with_output_to_variable runs the script in a scope of its own and returns
# an error as its result, so the script comes with its values substituted and
# marks its own end.
proc quiet_read {label script} {
  set ::read_done 0
  set result [uplevel 1 [list with_output_to_variable ::read_text "$script\nset ::read_done 1"]]
  if {!$::read_done} {
    fail "$label: $result"
    return
  }
  set complaints [lsearch -all -inline -regexp [split $::read_text \n] {(?i)warning|error}]
  if {[llength $complaints]} {
    fail "$label: [llength $complaints] warnings or errors, first: [lindex $complaints 0]"
  }
}

# ------------------------------------------------------------------------------
# Abstract against the final database
# ------------------------------------------------------------------------------
# Runs in openroad, starts the log, and then reads the timing views of each
# mode and corner in sta sessions of their own.
if {$part eq "abstract"} {
  file delete $log
  note "Read-back of the hand-off views in $views"
  note "Database $::env(RESULTS_DIR)/6_final.odb"
  note ""

  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]

  set lef $views/tweed_tdec.lef
  if {![file exists $lef]} {
    fail "no abstract $lef"
  } else {
    read_lef -library $lef
    set master ""
    foreach library [[ord::get_db] getLibs] {
      set found [$library findMaster tweed_tdec]
      if {$found ne "NULL" && $found ne ""} {
        set master $found
      }
    }
    if {$master eq ""} {
      fail "abstract has no macro tweed_tdec"
    } else {

      # Outline
      if {[$master getType] ne "BLOCK"} {
        fail "abstract class is [$master getType], not BLOCK"
      }
      if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "abstract size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
      }

      # Signal pins
      set expected {}
      set signals 0
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        dict set expected $name 1
        incr signals
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || $mterm eq ""} {
          fail "port $name has no pin in the abstract"
          continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
          fail "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
          lappend boxes {*}[$bpin getBoxes]
        }
        if {[master_shapes $mterm] ne [shapes $boxes]} {
          fail "pin $name: abstract [master_shapes $mterm], database [shapes $boxes]"
        }
      }

      # Supply pins on the M9 straps
      set straps {VDD 0 VSS 0}
      foreach supply {VDD VSS} {
        dict set expected $supply 1
        set boxes {}
        foreach swire [[$block findNet $supply] getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
              lappend boxes $box
            }
          }
        }
        set mterm [$master findMTerm $supply]
        if {$mterm eq "NULL" || $mterm eq ""} {
          fail "no supply pin $supply in the abstract"
          continue
        }
        set use [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
        if {[$mterm getSigType] ne $use} {
          fail "$supply is [$mterm getSigType] in the abstract, not $use"
        }
        if {![llength $boxes] || [master_shapes $mterm] ne [shapes $boxes]} {
          fail "$supply pin shapes differ from the [llength $boxes] M9 straps of the database"
        }
        dict set straps $supply [llength $boxes]
      }
      foreach mterm [$master getMTerms] {
        if {![dict exists $expected [$mterm getName]]} {
          fail "abstract pin [$mterm getName] is no port of the database"
        }
      }

      # Obstructions
      set covered {}
      foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9"} {
          fail "abstract obstructs M9, which holds the supply pins"
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
          lappend covered $layer
        }
      }
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $covered} {
          fail "abstract leaves $layer open"
        }
      }
      note [format "Abstract      %d signal pins checked against the database (direction, layer, box)" $signals]
      note [format "              supply pins VDD %d and VSS %d M9 straps, obstructions on %s" \
        [dict get $straps VDD] [dict get $straps VSS] [join [lsort -unique $covered] " "]]
    }
  }

  # Timing views, one sta session each
  foreach mode {func shift} {
    foreach corner {slow fast} {
      note ""
      set ::env(TDEC_CHECK) timing
      set ::env(TDEC_MODE) $mode
      set ::env(TDEC_CORNER) $corner
      if {[catch {exec sta -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
        fail "timing views of $mode at $corner"
      }
    }
  }
  note ""
  finish check_views
}

# ------------------------------------------------------------------------------
# Netlist, parasitics, constraints and timing model of one mode and corner
# ------------------------------------------------------------------------------
if {$part eq "timing"} {
  set mode $::env(TDEC_MODE)
  set corner $::env(TDEC_CORNER)
  set name tweed_tdec_${mode}_$corner
  switch -- $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
  }
  note "Timing views of mode $mode at the $corner corner"

  foreach library $libraries {
    read_liberty $library
  }
  quiet_read "netlist" "read_verilog $views/tweed_tdec.v\nlink_design tweed_tdec"
  note [format "Netlist       %d instances, %d ports" \
    [llength [get_cells *]] [llength [get_ports *]]]

  quiet_read "$name.sdc" "read_sdc $views/$name.sdc"
  note [format "Constraints   %s.sdc read without a warning, %d clocks" $name [llength [all_clocks]]]

  quiet_read "parasitics" "read_spef $views/tweed_tdec.spef"
  note "Parasitics    tweed_tdec.spef read without a warning"

  # Port slacks against the source constraints
  set record [lindex [read_lines $work/$name.record] 0]
  set largest 0.0
  set differing 0
  dict for {port source} [dict get $record slacks] {
    set object [get_ports $port]
    foreach side {max min} expected $source {
      set least ""
      foreach edge {rise fall} {
        set slack [get_property $object slack_${side}_$edge]
        if {[finite $slack] && ($least eq "" || $slack < $least)} {
          set least $slack
        }
      }
      if {$least eq "" && $expected eq ""} continue
      if {$least eq "" || $expected eq ""} {
        set difference inf
      } else {
        set difference [expr {abs($least - $expected)}]
      }
      if {$difference eq "inf" || $difference > 0.05} {
        incr differing
        if {$differing <= 5} {
          fail "$port [expr {$side eq "max" ? "setup" : "hold"}] slack $least ps, $expected ps with the source constraints"
        }
      } elseif {$difference > $largest} {
        set largest $difference
      }
    }
  }
  if {$differing} {
    fail "$differing port slacks differ from the source constraints"
  }
  note [format "Port slacks   %d ports, setup and hold as with the source constraints (largest difference %.3f ps)" \
    [dict size [dict get $record slacks]] $largest]

  # Timing model
  set model $views/$name.lib
  quiet_read "$name.lib" "read_liberty $model"
  set cell [get_lib_cells -quiet $name/tweed_tdec]
  if {$cell eq ""} {
    fail "$name.lib holds no cell tweed_tdec"
  } else {
    set names {}
    foreach pin [get_lib_pins $name/tweed_tdec/*] {
      lappend names [get_name $pin]
    }
    set model_ports {}
    foreach port $names {
      if {[lsearch -glob $names "$port\\\[*"] < 0} {
        lappend model_ports $port
      }
    }
    set netlist_ports {}
    foreach port [get_ports *] {
      lappend netlist_ports [get_full_name $port]
    }
    if {[lsort $model_ports] ne [lsort $netlist_ports]} {
      fail "model ports differ from the netlist ports"
    }

    set kinds {}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [[lindex [$arc_set timing_arcs] 0] role]
      dict incr kinds $role

      # Clock tree path arcs have no from pin
      set from [$arc_set from]
      if {$from ne "NULL"} {
        dict set arcs [[$arc_set to] name] $role [$from name] 1
      }
    }
    set counts {}
    dict for {role count} $kinds {
      lappend counts "$role $count"
    }
    note [format "Model         %s.lib, %d ports, %d arc sets: %s" $name [llength $model_ports] \
      [llength [$cell timing_arc_sets]] [join $counts ", "]]

    # An arc for every budget, case analysis aside
    set missing 0
    set constants {}
    foreach line [read_lines $views/$name.sdc] {
      if {[regexp {^set_case_analysis \S+ \[get_ports \{(.+)\}\]$} $line -> port]} {
        lappend constants $port
      }
    }
    foreach line [read_lines $views/$name.sdc] {
      if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(.+)\}\]$} \
              $line -> direction clock port] || $port in $constants} continue
      set role [expr {$direction eq "input" ? "setup" : "Reg Clk to Q"}]
      if {![dict exists $arcs $port $role $clock]} {
        incr missing
        if {$missing <= 5} {
          fail "model has no $role arc between $clock and $port"
        }
      }
    }
    if {$missing} {
      fail "$missing ports with a budget lack their arc in the model"
    }
  }
  finish "check_views ($mode, $corner)"
}
