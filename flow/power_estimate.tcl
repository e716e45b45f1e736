# ==============================================================================
# power_estimate.tcl : clock-network power estimate on a tree database
# ==============================================================================

# Reads a database after the clock tree (TDEC_POWER_DB) and the clock-gate
# enable counts of the workload (TDEC_ACTIVITY, from tests/activity), and
# prints the clock network's power at the typical corner: tree cells, gates
# and the registers' clock pins. Each gated subtree is given its gate's share
# of open cycles. Data nets are held still, so logic, data pins and output
# nets are left out, and so are the SRAMs. Wires are the placement estimate,
# without routing or coupling.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_db $::env(TDEC_POWER_DB)
read_sdc $::env(TDEC_POWER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------------------
set duty [dict create]
set counts [open $::env(TDEC_ACTIVITY)]
while {[gets $counts line] >= 0} {
  if {![regexp {^ACTIVITY engine (\d+) cycles (\d+) engine_gate (\d+) entry_gate (\d+)} $line -> engine cycles engine_on entry_on]} {
    error "unparsed activity line: $line"
  }
  dict set duty "g_engine\[$engine\].u_clock_gate" [expr {double($engine_on) / $cycles}]
  dict set duty "g_engine\[$engine\].u_entry_gate" [expr {double($entry_on) / $cycles}]
}
close $counts

# Pins under a gate, through the tree's repeaters and the balance buffers
proc subtree_pins {pin} {
  set pins [list $pin]
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    lappend pins $load
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend pins {*}[subtree_pins [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $pins
}

# Only the clock network is estimated, so every other pin is held still
set_power_activity -global -activity 0.0 -duty 0.5
set_power_activity -input -activity 0.0 -duty 0.5

set gated 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  regsub {[./]u_icg$} [string map {\\ {}} [get_full_name $cell]] {} gate
  if {![dict exists $duty $gate]} {
    error "no enable count for clock gate $gate"
  }
  set share [dict get $duty $gate]
  set pins [subtree_pins [get_pins -of_objects $cell -filter "direction == output"]]
  set_power_activity -pins $pins -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}]
  puts [format "ESTIMATE gate %-28s open %5.1f%% of cycles, %5d pins" $gate [expr {100.0 * $share}] [llength $pins]]
  incr gated
}
if {!$gated} {
  error "no clock gates found"
}

# ------------------------------------------------------------------------------
# Power by kind
# ------------------------------------------------------------------------------
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

set sums [dict create {clock tree} 0.0 register 0.0 logic 0.0]
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL" || [regexp {^(TAP|FILL|DECAP)} $master]} continue
  set kind logic
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    set kind register
  } elseif {[string match ICG* $master] || [dict exists $clock_cells [get_full_name $inst]]} {
    set kind {clock tree}
  }
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set sums $kind [expr {[dict get $sums $kind] + $total * 1e3}]
}
dict for {kind value} $sums {
  puts [format "ESTIMATE %-10s %7.3f mW" $kind $value]
}
puts [format "ESTIMATE total      %7.3f mW" [expr [join [dict values $sums] +]]]
