# ==============================================================================
# report_gray.tcl : delay and bit spread of the Gray pointer buses
# ==============================================================================

source $::env(TDEC_FLOW_DIR)/report_util.tcl
set corner [open_corner_session]

set delay_limit [setting TDEC_GRAY_DELAY_LIMIT 1000]
set spread_limit [setting TDEC_GRAY_SPREAD_LIMIT 200]
figure limits delay $delay_limit spread $spread_limit

# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------
# Each lane has a write pointer bus to core_clk and a read pointer bus to its
# rx_clkN. A bus is the set of first synchronizer stages of one tdec_sync
# instance, keyed by that instance's name.
set buses {}
foreach direction {write read} {
  foreach cell [get_cells -quiet *.u_${direction}_gray_sync.stage1*] {
    set name [get_full_name $cell]
    set sync [string range $name 0 [string last .stage1 $name]-1]
    dict lappend buses $sync $cell
  }
}
if {[dict size $buses] != 8} {
  failure "found [dict size $buses] Gray buses, expected 8"
}

# ------------------------------------------------------------------------------
# Delay of each bit
# ------------------------------------------------------------------------------
# A bit's delay runs from its source flop's clock pin to the D pin of its
# first stage, so the clock latency of both ends is left out, as in the
# constraint that bounds it. The spread is the latest late delay of the bus
# less the earliest early delay, because a bit can see either.
puts ""
puts [format "%-34s %-8s %-6s %4s %10s %10s %10s" Bus Clock Corner Bits "Worst" "Best" "Spread"]
dict for {sync cells} [lsort -stride 2 -index 0 $buses] {
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.u_(write|read)_gray_sync$} $sync -> lane direction]} {
    failure "$sync is not a lane pointer synchronizer"
    continue
  }
  set capture_clock [expr {$direction eq "write" ? "core_clk" : ""}]
  set launch_clock ""
  set worst ""
  set best ""
  set worst_bit ""
  foreach cell $cells {
    set endpoint [get_pins [get_full_name $cell]/D]
    set sources [get_fanin -to $endpoint -startpoints_only -only_cells -flat]
    if {[llength $sources] != 1} {
      failure "[get_full_name $endpoint] has [llength $sources] source registers"
      continue
    }
    set clock_pin [clock_pins_of $sources]
    if {[llength $clock_pin] != 1} {
      failure "source [get_full_name $sources] of [get_full_name $endpoint] has no single clock pin"
      continue
    }
    set capture [clock_names [clock_pins_of $cell]]
    set launch [clock_names $clock_pin]
    if {[llength $capture] != 1 || [llength $launch] != 1 || $capture eq $launch} {
      failure "[get_full_name $endpoint] is not a crossing ($launch to $capture)"
      continue
    }
    if {$capture_clock eq ""} {
      set capture_clock [lindex $capture 0]
    }
    if {$launch_clock eq ""} {
      set launch_clock [lindex $launch 0]
    }
    if {$launch ne $launch_clock} {
      failure "[get_full_name $endpoint] is launched on $launch, the bus on $launch_clock"
    }
    if {$capture ne $capture_clock || ($direction eq "read" && ![string match rx_clk* $capture])} {
      failure "[get_full_name $endpoint] is captured on $capture"
    }

    set late_data [expr {max([get_property $endpoint arrival_max_rise], [get_property $endpoint arrival_max_fall])}]
    set early_data [expr {min([get_property $endpoint arrival_min_rise], [get_property $endpoint arrival_min_fall])}]
    set late [expr {$late_data - [get_property $clock_pin arrival_max_rise]}]
    set early [expr {$early_data - [get_property $clock_pin arrival_min_rise]}]
    if {![finite $late] || ![finite $early]} {
      failure "[get_full_name $endpoint] has no arrival"
      continue
    }
    if {$worst eq "" || $late > $worst} {
      set worst $late
      set worst_bit [get_full_name $endpoint]
    }
    if {$best eq "" || $early < $best} {
      set best $early
    }
  }
  if {$worst eq ""} {
    failure "$sync has no bit with a measurable delay"
    continue
  }
  set spread [expr {$worst - $best}]
  puts [format "%-34s %-8s %-6s %4d %7.1f ps %7.1f ps %7.1f ps" \
    $sync $capture_clock $corner [llength $cells] $worst $best $spread]
  figure bus name $sync lane $lane pointer $direction launch $launch_clock capture $capture_clock \
    bits [llength $cells] worst $worst best $best spread $spread worst_bit $worst_bit
  if {[llength $cells] != 7} {
    failure "$sync has [llength $cells] bits, expected 7"
  }
  if {$worst > $delay_limit} {
    failure [format "%s delay %.1f ps at %s (%s) is over %s ps" $sync $worst $corner $worst_bit $delay_limit]
  }
  if {$spread > $spread_limit} {
    failure [format "%s spread %.1f ps at %s is over %s ps" $sync $spread $corner $spread_limit]
  }
}

finish_report "report_gray ($corner)" gray_$corner
