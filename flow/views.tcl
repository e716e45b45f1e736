# ==============================================================================
# views.tcl : hand-off constraints, timing models and abstract
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Finite timer value
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

set step [setting TDEC_VIEW_STEP constraints]
set mode [setting TDEC_MODE func]
set corner [setting TDEC_CORNER slow]
set views $::env(TDEC_VIEWS_DIR)
set work $::env(TDEC_VIEWS_WORK)
set database $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
file mkdir $views $work
if {$step ni {constraints model abstract}} {
  error "TDEC_VIEW_STEP must be constraints, model or abstract, not $step"
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Linear interpolation in a one-axis table
proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]]} break
  }
  lassign [lrange $index $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}

# Final database at one corner with its parasitics. Constraints that choose
# reference registers get the parasitics before them as well, so that the
# choice is made on the extracted layout. They are always read after the
# constraints, since a load set after them is timed wrongly.
proc open_session {sdc {references 0}} {
  global corner database spef
  switch -- $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { error "TDEC_CORNER must be slow or fast, not $corner" }
  }
  source $::env(PLATFORM_TCL)
  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  read_db $database
  if {$references} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $spef
  puts "Session: [file tail $database], corner $corner, [file tail $sdc]"
  report_worst_slack -max
  report_worst_slack -min
}

# Worst slack through each data port
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set worst {}
    foreach side {max min} {
      set least ""
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[finite $slack] && ($least eq "" || $slack < $least)} {
          set least $slack
        }
      }
      lappend worst $least
    }
    dict set slacks [get_full_name $port] $worst
  }
  return $slacks
}

# ------------------------------------------------------------------------------
# Standalone constraints
# ------------------------------------------------------------------------------
if {$step eq "constraints"} {
  set source_sdc [setting TDEC_SDC constraints/tweed_tdec_$mode.sdc]
  open_session $source_sdc 1

  # The constraints run at the global level and set variables of their own
  # (name among them), so the view name is set after they are read.
  set name tweed_tdec_${mode}_$corner
  write_sdc -no_timestamp -digits 4 $work/$name.written.sdc

  # A port budget that counts from a reference register becomes a plain
  # number from the ideal clock edge. An input takes the register's arrival,
  # late for -max and early for -min, added to its delay, and an output takes
  # it subtracted, as the timer uses it.
  set references {}
  set budgets {}
  set periods {}
  set uncertainties {}
  set loads {}
  set outputs {}
  set port_clocks {}
  set reset_bounds {}
  set body {}
  set boundary {}
  set written [string map [list "\\\n" " "] [join [read_lines $work/$name.written.sdc] \n]]
  foreach line [split $written \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
      dict set loads $port $load
    }
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
      dict set periods $clock $period
    }
    if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
      dict set uncertainties $clock $value
    }

    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (-add_delay) -reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{(.+)\}\])$}
    if {[regexp $pattern $line -> command direction value clock side add pin ports port]} {
      if {![dict exists $references $pin]} {
        set object [get_pins $pin]
        dict set references $pin [dict create clock $clock \
          max [get_property $object arrival_max_rise] min [get_property $object arrival_min_rise]]
      }
      set arrival [dict get $references $pin $side]
      if {![finite $arrival]} {
        error "reference register $pin has no clock arrival"
      }
      set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      lappend budgets [list $port $direction $clock $side $value]
      if {$direction eq "output" && $side eq "max"} {
        dict lappend outputs $clock $port
      }
      set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s %s" $command $delay $clock $side $add $ports]
    } elseif {[string match "*-reference_pin*" $line]} {
      error "port delay not converted: $line"
    }
    if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -add_delay \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
      dict set port_clocks $port $clock
    }
    if {[regexp {^set_max_delay -ignore_clock_latency\s+-from (.*) (\S+)$} $line -> from value]
        && ![regexp {get_(pins|cells)|-to } $from]} {
      foreach {match port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $from] {
        lappend reset_bounds $port $value
      }
    }

    # The models take each input's own transition in place of the driver.
    # They also leave test_mode free where the mode holds it at 1, because
    # the timer passes no clock edge through a clock gate whose test enable
    # is held at 1, and the engines' registers would then be left untimed.
    if {[regexp {^set_driving_cell .* (\[get_ports \{(.+)\}\])$} $line -> ports port]} {
      set object [get_ports $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          set slew [get_property $object slew_${side}_$edge]
          lappend boundary [format "set_input_transition -%s -%s %.4f %s" $edge $side $slew $ports]
        }
      }
    } elseif {$line ne "set_case_analysis 1 \[get_ports {test_mode}\]"} {
      lappend boundary $line
    }
    lappend body $line
  }

  # A reset's bound ignores clock latency, so on its paths through the gates
  # to an output it did not see the reference arrival that the output delay
  # now carries. Those paths get the bound less that arrival.
  set bounds {}
  foreach {port value} $reset_bounds {
    set clock [dict get $port_clocks $port]
    dict for {pin figures} $references {
      if {[dict get $figures clock] ne $clock || ![dict exists $outputs $clock]} continue
      lappend bounds [format "set_max_delay %.4f -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\]" \
        [expr {$value - [dict get $figures max]}] $port [join [dict get $outputs $clock]]]
    }
  }
  if {[llength $bounds]} {
    set comment [list "" \
      "# Each reset bound ignores clock latency, and the reference arrival that the" \
      "# output delays above carry is taken off it on the paths to the outputs."]
    set body [concat $body $comment $bounds]
    set boundary [concat $boundary $bounds]
  }

  set header [list \
    "# ==============================================================================" \
    "# $name.sdc : $mode mode at the $corner corner, standalone" \
    "# ==============================================================================" \
    "" \
    "# Generated by flow/views.tcl from [file tail $source_sdc] on the final database." \
    "# Port delays count from the ideal clock edge at the clock port. Each one" \
    "# holds the port budget plus the clock arrival at the clock's reference" \
    "# register at this corner (late for -max, early for -min), subtracted for" \
    "# outputs. The reference arrivals in ps:" \
    "#"]
  dict for {pin figures} $references {
    lappend header [format "#   %-8s  late %8.2f  early %8.2f  %s" \
      [dict get $figures clock] [dict get $figures max] [dict get $figures min] $pin]
  }
  lappend header ""
  write_lines $views/$name.sdc [concat $header $body]
  write_lines $work/$name.boundary.sdc $boundary

  # Record for the model and the read-back
  set record [dict create periods $periods uncertainties $uncertainties loads $loads \
    budgets $budgets references $references slacks [port_slacks]]
  write_lines $work/$name.record [list $record]
  puts "Constraints: $views/$name.sdc, [llength $budgets] port delays from [dict size $references] reference registers"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# One mode and corner a session, because a session with several corners
# loaded gives the fast model the slow clock-to-output.
if {$step eq "model"} {
  open_session $work/tweed_tdec_${mode}_$corner.boundary.sdc
  set name tweed_tdec_${mode}_$corner
  write_timing_model -library_name $name -cell_name tweed_tdec $views/$name.lib

  # The supply ports of the database come out as plain inputs. They become
  # supply pins, as in the abstract.
  set file [open $views/$name.lib]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set count 0
  foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    incr count [regsub $pattern $text $supply_pin text]
    regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map ($supply, $level);" text
  }
  if {$count != 2} {
    error "found $count of the supply pins VDD and VSS in $views/$name.lib"
  }
  set file [open $views/$name.lib w]
  puts -nonewline $file $text
  close $file

  # Mean register arrival, without driver or derate
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} continue
    dict lappend sums [get_property [lindex $clocks 0] full_name] [expr {($late + $early) / 2.0}]
  }
  set latencies {}
  dict for {clock values} $sums {
    dict set latencies $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  # Setup and clock-to-output from the model, at the constraints' loads
  set record [lindex [read_lines $work/$name.record] 0]
  set model {}
  set port ""
  set arc {}
  foreach line [read_lines $views/$name.lib] {
    set line [string trim $line]
    if {[regexp {^pin\("(.+)"\)} $line -> port]} {
      set arc {}
    } elseif {[regexp {^timing\(\)} $line]} {
      set arc {}
    } elseif {[regexp {^(\w+)\(\w+\) \{} $line -> table]} {
      dict set arc table $table
    } elseif {[regexp {^related_pin : "(.+)";} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^timing_type : (\S+);} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^index_1\("(.+)"\);} $line -> index]} {
      dict set arc index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^values\("(.+)"\);} $line -> values] && [dict exists $arc type]
              && [dict get $arc table] in {cell_rise cell_fall rise_constraint fall_constraint}} {
      set values [split [string map {" " ""} $values] ,]
      set type [dict get $arc type]
      if {$type eq "setup_rising"} {
        set figure [tcl::mathfunc::max {*}$values]
      } elseif {$type eq "rising_edge" && [dict exists $arc index] && [dict exists $record loads $port]} {
        set figure [interpolate [dict get $arc index] $values [dict get $record loads $port]]
      } else {
        continue
      }
      set key [list $port $type [dict get $arc related]]
      if {![dict exists $model $key] || [dict get $model $key] < $figure} {
        dict set model $key $figure
      }
    }
  }
  if {![dict size $model]} {
    error "no setup or clock-to-output arc read from $views/$name.lib"
  }

  # Against the budgets
  set groups {}
  foreach entry [dict get $record budgets] {
    lassign $entry port direction clock side budget
    if {$side ne "max"} continue
    set type [expr {$direction eq "input" ? "setup_rising" : "rising_edge"}]
    if {![dict exists $model [list $port $type $clock]]} continue
    set figure [dict get $model [list $port $type $clock]]
    set latency [dict get $latencies $clock]
    set inside [expr {$direction eq "input" ? $figure + $latency : $figure - $latency}]
    set group [regsub {\[\d+\]$} $port ""]
    set group [regsub {^lane\d_} $group laneN_]
    set key [list $group $clock $budget]
    if {![dict exists $groups $key] || [lindex [dict get $groups $key] 1] < $inside} {
      dict set groups $key [list $figure $inside $direction]
    }
  }
  puts ""
  puts "Model against port budgets, $mode mode, $corner corner (ps)"
  puts [format "%-14s %-8s %8s %8s %8s %8s %8s %8s" Ports Clock Model Arrival Inside Budget Room Margin]
  dict for {key entry} $groups {
    lassign $key group clock budget
    lassign $entry figure inside direction
    set room [expr {[dict get $record periods $clock] - [dict get $record uncertainties $clock] - $budget}]
    puts [format "%-14s %-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group $clock $figure \
      [dict get $latencies $clock] $inside $budget $room [expr {$room - $inside}]]
  }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Signal pins as they are placed, supply pins on the M9 straps, and the whole
# outline obstructed on M1 to M8. M9 holds nothing but the straps, so it is
# left open for the chip's bump connections.
if {$step eq "abstract"} {
  read_db $database
  set block [ord::get_db_block]
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]

  proc rect {box} {
    global microns x0 y0
    format "RECT %.3f %.3f %.3f %.3f ;" \
      [expr {([$box xMin] - $x0) / double($microns)}] [expr {([$box yMin] - $y0) / double($microns)}] \
      [expr {([$box xMax] - $x0) / double($microns)}] [expr {([$box yMax] - $y0) / double($microns)}]
  }

  set lef [list \
    "VERSION 5.8 ;" \
    "BUSBITCHARS \"\[\]\" ;" \
    "DIVIDERCHAR \"/\" ;" \
    "" \
    "MACRO tweed_tdec" \
    "  CLASS BLOCK ;" \
    "  ORIGIN 0 0 ;" \
    "  FOREIGN tweed_tdec 0 0 ;" \
    [format "  SIZE %.3f BY %.3f ;" [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]]

  set signals 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend lef "  PIN [$bterm getName]" \
      "    DIRECTION [$bterm getIoType] ;" \
      "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
      lappend lef "    PORT"
      foreach box [$bpin getBoxes] {
        lappend lef "      LAYER [[$box getTechLayer] getName] ;" "        [rect $box]"
      }
      lappend lef "    END"
    }
    lappend lef "  END [$bterm getName]"
    incr signals
  }

  set straps 0
  foreach {supply use} {VDD POWER VSS GROUND} {
    lappend lef "  PIN $supply" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend lef "        [rect $box]"
        incr straps
      }
    }
    lappend lef "    END" "  END $supply"
  }

  lappend lef "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    lappend lef "    LAYER $layer ;" "      [rect $die]"
  }
  lappend lef "  END" "END tweed_tdec" "" "END LIBRARY"
  write_lines $views/tweed_tdec.lef $lef
  puts "Abstract: $views/tweed_tdec.lef, $signals signal pins, $straps M9 straps"
}
