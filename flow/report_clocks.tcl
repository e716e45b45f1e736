# ==============================================================================
# report_clocks.tcl : insertion delay and skew of each clock
# ==============================================================================

source $::env(TDEC_FLOW_DIR)/report_util.tcl
set corner [open_corner_session]

set insertion_limit [setting TDEC_INSERTION_LIMIT 350]
set skew_limit [setting TDEC_SKEW_LIMIT 80]
set expected_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
figure limits insertion $insertion_limit skew $skew_limit

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Register clock pins and SRAM clock pins. The engine clock gates are part of
# the tree, not sinks, and the timer does not list them as registers.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin register]
}
set macro_pins [macro_clock_pins]
if {[llength $macro_pins] != 15} {
  failure "found [llength $macro_pins] SRAM clock pins, expected 15"
}
foreach pin $macro_pins {
  dict set sinks [get_full_name $pin] [list $pin macro]
}

# ------------------------------------------------------------------------------
# Latency of each sink
# ------------------------------------------------------------------------------
# Latency is the arrival of the rising edge at the sink, counted from the
# clock port, late and early. Skew is the spread of either over the domain.
set figures {}
dict for {name entry} $sinks {
  lassign $entry pin kind
  set clocks [clock_names $pin]
  if {[llength $clocks] != 1} {
    failure "$name is reached by [llength $clocks] clocks ([join $clocks {, }])"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    failure "$name has no arrival"
    continue
  }
  dict lappend figures [lindex $clocks 0] [list $name $kind $late $early]
}

# ------------------------------------------------------------------------------
# Slew in the tree
# ------------------------------------------------------------------------------
# Every pin that a clock reaches counts: tree buffers, clock gates and the
# sinks. No constraint limits this slew, so it is reported and not judged.
set slews {}
foreach pin [get_pins -hierarchical *] {
  set clocks [clock_names $pin]
  if {![llength $clocks]} continue
  set slew [get_property $pin slew_max]
  if {![finite $slew]} continue
  foreach clock $clocks {
    set entry {0 -1 ""}
    if {[dict exists $slews $clock]} {
      set entry [dict get $slews $clock]
    }
    lassign $entry count worst worst_pin
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    dict set slews $clock [list $count $worst $worst_pin]
  }
}

# ------------------------------------------------------------------------------
# Figures by clock
# ------------------------------------------------------------------------------
puts ""
puts [format "%-9s %-6s %6s %6s %10s %10s %10s %8s %8s %8s" \
  Clock Corner Sinks Macros "Insertion" "Earliest" "Mean" "Skew" "Slew" "Limits"]
foreach clock $expected_clocks {
  if {![dict exists $figures $clock]} {
    failure "$clock reaches no sink"
    continue
  }
  set rows [dict get $figures $clock]
  set macros [llength [lsearch -all -index 1 $rows macro]]
  set by_late [lsort -real -index 2 $rows]
  set by_early [lsort -real -index 3 $rows]
  set latest [lindex $by_late end]
  set earliest [lindex $by_early 0]
  set insertion [lindex $latest 2]
  set late_skew [expr {$insertion - [lindex $by_late 0 2]}]
  set early_skew [expr {[lindex $by_early end 3] - [lindex $earliest 3]}]
  set skew [expr {max($late_skew, $early_skew)}]
  set total 0.0
  foreach row $rows {
    set total [expr {$total + [lindex $row 2]}]
  }
  set mean [expr {$total / [llength $rows]}]
  set tree_pins 0
  set slew -1
  set slew_pin ""
  if {[dict exists $slews $clock]} {
    lassign [dict get $slews $clock] tree_pins slew slew_pin
  } else {
    failure "$clock has no slew in its tree"
  }

  puts [format "%-9s %-6s %6d %6d %7.1f ps %7.1f ps %7.1f ps %5.1f ps %5.1f ps %s/%s" \
    $clock $corner [llength $rows] $macros $insertion [lindex $earliest 3] $mean $skew $slew \
    $insertion_limit $skew_limit]
  puts "          latest   [lindex $latest 0] ([lindex $latest 1])"
  puts "          earliest [lindex $earliest 0] ([lindex $earliest 1])"
  puts "          slew     $slew_pin ($tree_pins pins)"
  figure clock name $clock sinks [llength $rows] macros $macros \
    latest $insertion earliest [lindex $earliest 3] mean $mean skew $skew \
    latest_sink [lindex $latest 0] earliest_sink [lindex $earliest 0] \
    tree_pins $tree_pins slew $slew slew_pin $slew_pin

  if {$clock eq "core_clk" && $macros != 11} {
    failure "core_clk reaches $macros SRAM clock pins, expected 11"
  }
  if {$clock ne "core_clk" && $macros != 1} {
    failure "$clock reaches $macros lane buffer write clocks, expected 1"
  }
  if {$insertion > $insertion_limit} {
    failure [format "%s insertion delay %.1f ps at %s is over %s ps" $clock $insertion $corner $insertion_limit]
  }
  if {$skew > $skew_limit} {
    failure [format "%s skew %.1f ps at %s is over %s ps" $clock $skew $corner $skew_limit]
  }
}
foreach clock [dict keys $figures] {
  if {$clock ni $expected_clocks} {
    failure "unexpected clock $clock at the sinks"
  }
}

# ------------------------------------------------------------------------------
# Trunk and subtree starts
# ------------------------------------------------------------------------------
# core_clk runs from its port through the trunk buffer to the heads of its
# subtrees: a clock gate for each gated subtree and the register root buffer
# for the ungated registers, each perhaps behind the balance step's delay
# buffers. The trunk buffer's own delay is taken from its input pin to its
# output pin, and a subtree starts at its head's output.
set trunk [get_cells -quiet core_clk_trunk]
if {$trunk eq ""} {
  failure "no core_clk trunk buffer"
} else {
  set trunk_in [get_property [get_pins core_clk_trunk/A] arrival_max_rise]
  set trunk_out [get_property [get_pins core_clk_trunk/Y] arrival_max_rise]
  puts ""
  set trunk_cell [get_property $trunk ref_name]
  puts [format "Trunk buffer %s: input %.1f ps, output %.1f ps, delay %.1f ps" \
    $trunk_cell $trunk_in $trunk_out [expr {$trunk_out - $trunk_in}]]
  figure trunk cell $trunk_cell \
    input $trunk_in output $trunk_out delay [expr {$trunk_out - $trunk_in}]
  set heads {}
  foreach cell [get_cells -hierarchical -quiet *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend heads [list [get_full_name $cell] CLK GCLK]
    }
  }
  lappend heads [list core_clk_registers_root A Y]
  puts [format "%-40s %10s %10s %10s" Head Input Output Delay]
  foreach head $heads {
    lassign $head name input output
    set in_pin [get_pins -quiet $name/$input]
    set out_pin [get_pins -quiet $name/$output]
    if {$in_pin eq "" || $out_pin eq ""} {
      failure "subtree head $name has no $input or $output pin"
      continue
    }
    set arrival_in [get_property $in_pin arrival_max_rise]
    set arrival_out [get_property $out_pin arrival_max_rise]
    if {![finite $arrival_in] || ![finite $arrival_out]} {
      failure "subtree head $name has no arrival"
      continue
    }
    puts [format "%-40s %7.1f ps %7.1f ps %7.1f ps" $name $arrival_in $arrival_out \
      [expr {$arrival_out - $arrival_in}]]
    figure subtree head $name input $arrival_in start $arrival_out
  }
}

finish_report "report_clocks ($corner)" clocks_$corner
