# ==============================================================================
# report_util.tcl : one-corner timing session for the backend reports
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Failures are collected and printed, and the session ends with a non-zero
# exit code if there was any
set ::report_failures 0
set ::report_figures {}

proc failure {text} {
  incr ::report_failures
  puts "FAIL: $text"
  figure failure text $text
}

# One line of the figures file that the report document is written from
proc figure {kind args} {
  lappend ::report_figures [list $kind {*}$args]
}

# The figures file is written last, ending in its result line, so that a
# session that stops early leaves no file for the document to read.
proc finish_report {name stem} {
  set result [expr {$::report_failures ? "FAIL" : "PASS"}]
  figure result report $name status $result findings $::report_failures

  set folder [setting TDEC_FIGURES_DIR $::env(REPORTS_DIR)]
  file mkdir $folder
  set out [open $folder/$stem.figures w]
  puts $out [join $::report_figures \n]
  close $out

  if {$::report_failures} {
    puts "$name: FAIL, $::report_failures findings"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# The database TDEC_DB with the Liberty of the corner TDEC_CORNER alone, the
# functional constraints as they are read after the tree, and parasitics from
# TDEC_SPEF or else estimated from the global routes or the placement.
# TDEC_CLOCKS chooses the clocks: propagated through the tree, ideal, or ideal
# with release 1.1's subtree latencies (latencies) for a design without a tree.
proc open_corner_session {} {
  set corner [setting TDEC_CORNER slow]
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

  set database $::env(RESULTS_DIR)/[setting TDEC_DB 6_final.odb]
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database

  set clocks [setting TDEC_CLOCKS propagated]
  if {$clocks ni {propagated ideal latencies}} {
    error "TDEC_CLOCKS must be propagated, ideal or latencies, not $clocks"
  }
  set sdc [setting TDEC_SDC constraints/tweed_tdec_func.sdc]
  set spef [setting TDEC_SPEF ""]

  # The port budgets count from a reference register's clock arrival, which
  # the constraints look up as they are read. With extracted parasitics they
  # are read after the SPEF, so the reference is the one that sign-off finds.
  # The estimates need the clocks first to know the clock nets. With ideal
  # clocks every budget counts from the clock edge, or from the clock's own
  # latency.
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
  read_sdc $sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks eq "latencies"} {
    apply_release_latencies $corner
  }
  if {$spef ne ""} {
    set parasitics [file tail $spef]
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
      set parasitics "global route estimate"
    } else {
      estimate_parasitics -placement
      set parasitics "placement estimate"
    }
  }
  puts "Session: [file tail $database], corner $corner, parasitics $parasitics, $clocks clocks"
  figure session database [file tail $database] corner $corner parasitics $parasitics \
    constraints [file tail $sdc] clocks $clocks

  # Pin properties read arrivals as the timer last left them, and a clock
  # query alone leaves the data arrivals unset, so both searches run here.
  report_worst_slack -max
  report_worst_slack -min
  return $corner
}

# Input clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend pins {*}[clock_pins_of [get_cells [$inst getName]]]
  }
  return $pins
}

# Whether a value read from the timer is a number, and not an infinity left
# where no path arrives
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc clock_pins_of {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return [lsort -unique $names]
}

# Register and macro clock pins behind a clock gate's output, through the
# tree buffers and inverters
proc gated_clock_pins {output} {
  set found {}
  set queue [list $output]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        lappend found $load
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Release 1.1's core_clk arrivals
# ------------------------------------------------------------------------------
# Late clock arrivals in ps on release 1.1's final database (run 10) with its
# extracted parasitics, one corner a session, counted as the clock report
# counts them: the mean over the sinks of each subtree, and the arrival at
# each gate's clock pin. The mean over every sink (288.8 and 184.0 ps) is the
# clock report's own, and stands in for the reference register of the port
# budgets. Early arrivals are not applied, so on-chip variation between the
# two ends of a path is left out.
set ::release_arrivals {
  slow {
    reference                        288.8
    registers                        298.8
    g_engine[0].u_clock_gate.u_icg   {121.2 283.7}
    g_engine[0].u_entry_gate.u_icg   {139.8 284.5}
    g_engine[1].u_clock_gate.u_icg   {121.6 270.6}
    g_engine[1].u_entry_gate.u_icg   {143.1 289.4}
    g_engine[2].u_clock_gate.u_icg   {147.6 295.5}
    g_engine[2].u_entry_gate.u_icg   {147.9 289.4}
  }
  fast {
    reference                        184.0
    registers                        189.6
    g_engine[0].u_clock_gate.u_icg   {74.8 185.6}
    g_engine[0].u_entry_gate.u_icg   {85.6 178.7}
    g_engine[1].u_clock_gate.u_icg   {75.2 172.2}
    g_engine[1].u_entry_gate.u_icg   {88.7 183.7}
    g_engine[2].u_clock_gate.u_icg   {93.0 188.8}
    g_engine[2].u_entry_gate.u_icg   {93.3 184.2}
  }
}

# Figures applied to each gate, for the table of clock gate enables
set ::applied_latencies {}

# The clock's own latency carries the port budgets, each gate's clock pin and
# its sinks get their subtree's figures, and every other core_clk sink gets
# the ungated registers' figure
proc apply_release_latencies {corner} {
  set figures [dict get $::release_arrivals $corner]
  set_clock_latency [dict get $figures reference] [get_clocks core_clk]

  set gated {}
  dict for {gate arrivals} $figures {
    if {$gate in {reference registers}} continue
    lassign $arrivals gate_arrival sink_arrival
    set cell [get_cells -quiet $gate]
    if {$cell eq ""} {
      error "no clock gate $gate for release 1.1's latencies"
    }
    set sinks [gated_clock_pins [get_pins $gate/GCLK]]
    if {![llength $sinks]} {
      error "clock gate $gate clocks no register"
    }
    set_clock_latency $gate_arrival [get_pins $gate/CLK]
    set_clock_latency $sink_arrival $sinks
    dict set ::applied_latencies $gate $arrivals
    foreach pin $sinks {
      dict set gated [get_full_name $pin] 1
    }
    puts [format "Latency: %-32s gate %6.1f ps, %5d sinks %6.1f ps" $gate $gate_arrival [llength $sinks] $sink_arrival]
  }

  set ungated {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $gated [get_full_name $pin]] || "core_clk" ni [clock_names $pin]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend ungated $pin
  }
  set_clock_latency [dict get $figures registers] $ungated
  puts [format "Latency: %-32s %5d sinks %6.1f ps, port budgets from %6.1f ps" ungated [llength $ungated] \
    [dict get $figures registers] [dict get $figures reference]]
}
