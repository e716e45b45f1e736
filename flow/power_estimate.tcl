# ==============================================================================
# power_estimate.tcl : clock-network power estimate on a tree database
# ==============================================================================

# Reads a database after the clock tree (TDEC_POWER_DB) and the clock-gate
# enable counts of the workload (TDEC_ACTIVITY, from tests/activity), and
# prints the clock network's power at the typical corner: tree cells, gates
# and the registers' clock pins. Each gated subtree is charged its gate's
# share of open cycles. Data nets are held still, so logic, data pins and output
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
  if {![regexp {^ACTIVITY gate (\S+) cycles ([1-9]\d*) open (\d+)$} $line -> gate cycles open]} {
    error "unparsed activity line: $line"
  }
  if {[dict exists $duty $gate] || $open > $cycles} {
    error "bad enable count for clock gate $gate: $line"
  }
  dict set duty $gate [expr {double($open) / $cycles}]
}
close $counts
if {![dict size $duty]} {
  error "no enable counts in $::env(TDEC_ACTIVITY)"
}

# Cells under a gate, through the tree's repeaters and the balance buffers
proc subtree_cells {pin} {
  set cells {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    lappend cells [get_full_name $cell]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend cells {*}[subtree_cells [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $cells
}

# Only the clock network is estimated, so every other pin is held still. The
# timer keeps a clock's own activity on every pin of its network, whatever is
# set there, so the dynamic power of each cell under a gate is scaled by the
# gate's share of open cycles instead, and so is the switching of the gate's
# own output net.
set_power_activity -global -activity 0.0 -duty 0.5
set_power_activity -input -activity 0.0 -duty 0.5

set scale [dict create]
set gate_scale [dict create]
set counted [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  regsub {[./]u_icg$} [string map {\\ {}} [get_full_name $cell]] {} gate
  if {![dict exists $duty $gate]} {
    error "no enable count for clock gate $gate"
  }
  set share [dict get $duty $gate]
  dict set counted $gate 1
  dict set gate_scale [get_full_name $cell] $share
  set cells [subtree_cells [get_pins -of_objects $cell -filter "direction == output"]]
  foreach name $cells {
    dict set scale $name $share
  }
  puts [format "ESTIMATE gate %-38s open %5.1f%% of cycles, %5d cells" $gate [expr {100.0 * $share}] [llength $cells]]
}
if {![dict size $gate_scale]} {
  error "no clock gates found"
}

# A database older than the RTL lacks its newer gates, whose counts go unused
set unused {}
foreach gate [lsort [dict keys $duty]] {
  if {![dict exists $counted $gate]} {
    lappend unused $gate
  }
}
if {[llength $unused]} {
  puts "ESTIMATE [llength $unused] enable counts without a gate in the database: [join $unused]"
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
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set name [get_full_name $inst]
  if {[dict exists $scale $name]} {
    set total [expr {($internal + $switching) * [dict get $scale $name] + $leakage}]
  } elseif {[dict exists $gate_scale $name]} {
    set total [expr {$internal + $switching * [dict get $gate_scale $name] + $leakage}]
  }
  dict set sums $kind [expr {[dict get $sums $kind] + $total * 1e3}]
}
dict for {kind value} $sums {
  puts [format "ESTIMATE %-10s %7.3f mW" $kind $value]
}
puts [format "ESTIMATE total      %7.3f mW" [expr [join [dict values $sums] +]]]
