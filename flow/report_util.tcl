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
# TDEC_SPEF or else estimated from the global routes or the placement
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

  # The port budgets count from a reference register's clock arrival, which
  # the constraints look up as they are read. With extracted parasitics they
  # are read after the SPEF, so the reference is the one that sign-off finds.
  # The estimates need the clocks first to know the clock nets.
  set ::clock_tree_built 1
  set sdc [setting TDEC_SDC constraints/tweed_tdec_func.sdc]
  set spef [setting TDEC_SPEF ""]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set parasitics [file tail $spef]
  } else {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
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
  puts "Session: [file tail $database], corner $corner, parasitics $parasitics"
  figure session database [file tail $database] corner $corner parasitics $parasitics \
    constraints [file tail [setting TDEC_SDC constraints/tweed_tdec_func.sdc]]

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
