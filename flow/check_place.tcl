# ==============================================================================
# check_place.tcl : constraints, macros and supplies after placement
# ==============================================================================

# Reads the placed database with the committed constraints of one mode
# (TDEC_MODE, func by default) and fails on any finding. TDEC_PLACED and
# TDEC_SDC may name another database and another constraint file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode [expr {[info exists ::env(TDEC_MODE)] ? $::env(TDEC_MODE) : "func"}]
set placed [expr {[info exists ::env(TDEC_PLACED)] ? $::env(TDEC_PLACED) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed
set block [ord::get_db_block]

set findings 0
proc finding {text} {
  global findings
  incr findings
  puts "FINDING: $text"
}

# Logger lines of one command that are warnings or errors
proc complaints {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} error]
  set text [utl::teeStringEnd]
  set lines [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR)}]
  if {$failed} {
    lappend lines "\[ERROR\] $error"
  }
  return $lines
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc [expr {[info exists ::env(TDEC_SDC)] ? $::env(TDEC_SDC) : "constraints/tweed_tdec_$mode.sdc"}]
foreach line [complaints {read_sdc $sdc}] {
  finding "sdc: $line"
}

# ------------------------------------------------------------------------------
# Clock gates held open
# ------------------------------------------------------------------------------
# The ASAP7 ICG cells carry a conditional CLK to GCLK arc, true when ENA or SE
# is 1, that has a falling edge only. Once case analysis makes that condition
# 1, OpenSTA disables the default arc in its favour, so no rising edge leaves
# the gate and the registers behind it launch nothing. A port held at 1 that
# reaches a clock gate (test_mode in shift mode) is therefore held on every
# other load instead, and the gate pins are left free as in func mode. The
# timer then passes both edges, as the open gate does.

# Pins that a net reaches through buffers and inverters, with their values
proc port_loads {net value} {
  set loads {}
  if {$net eq ""} {
    return $loads
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[port_loads $next $value]
    } elseif {[string match INV* $master]} {
      lappend loads {*}[port_loads $next [expr {!$value}]]
    } else {
      lappend loads [list [get_full_name $load] $value]
    }
  }
  return $loads
}

foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} continue
  set name [get_full_name $port]
  set loads [port_loads [get_nets [[[$block findBTerm $name] getNet] getName]] $value]
  set gate_pins {}
  foreach load $loads {
    lassign $load pin level
    if {$level == 1 && [string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      lappend gate_pins $pin
    }
  }
  if {![llength $gate_pins]} continue

  unset_case_analysis $port
  foreach load $loads {
    lassign $load pin level
    if {$pin ni $gate_pins} {
      set_case_analysis $level [get_pins $pin]
    }
  }
  puts "NOTE: $name held at $value on [expr {[llength $loads] - [llength $gate_pins]}] loads, free at clock-gate pins [join $gate_pins {, }]"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Reports of the timer, which bypass the logger
proc report_of {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\n\[ERROR\] $error"
  }
  return [string trim $text]
}

# check_setup prints nothing when every endpoint is constrained and clocked
set section ""
foreach line [split [report_of {check_setup -verbose}] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set section $line
    finding "check_setup: $line"
  } else {
    finding "check_setup: $section [string trim $line]"
  }
}

# Unconstrained paths form a group of their own
set unconstrained [report_of {report_checks -unconstrained -path_delay min_max -format end}]
foreach line [split $unconstrained "\n"] {
  if {[regexp -nocase {group.*unconstrained|unconstrained.*group|\[ERROR} $line]} {
    finding "report_checks: $line"
  }
}

# Setup at the slow corner and hold at the fast one, for each clock and for
# the path delay bounds, for the record only
foreach {corner check} {slow max fast min} {
  set groups {{path delay}}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  set report [report_of {report_checks -path_delay $check -corner $corner -format end \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0}]
  set worst [report_of {report_checks -path_delay $check -corner $corner -format end \
    -group_path_count 1}]
  foreach group $groups {
    set slack ""
    set endpoint ""
    set total 0.0
    set count 0
    foreach {text lines} [list $worst first $report all] {
      set inside 0
      foreach line [split $text "\n"] {
        if {[regexp {group (.*)$} $line -> name]} {
          set inside [expr {$name eq $group}]
        } elseif {$inside && [regexp {^(\S+).*\s(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin value]} {
          if {$lines eq "first"} {
            set slack $value
            set endpoint $pin
          } else {
            set total [expr {$total + $value}]
            incr count
          }
        }
      }
    }
    puts [format "Timing %-4s %-10s %-5s WNS %8s ps  TNS %9.1f ps  %4d failing  worst at %s" \
      $corner $group [expr {$check eq "max" ? "setup" : "hold"}] $slack $total $count $endpoint]
  }
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
foreach line [complaints {check_placement -verbose}] {
  finding "check_placement: $line"
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    finding "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    finding "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "$name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] < 11} {
  finding "only [llength $macros] macros placed"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        finding "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  finding "[expr {$unconnected - 10}] more supply pins without a net"
}

# The platform leaves M8 and M9 without resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  foreach line [complaints {check_power_grid -net $net}] {
    finding "check_power_grid $net: $line"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$findings} {
  puts "check_place ($mode): FAIL, $findings findings"
  exit 1
}
puts "check_place ($mode): PASS"
