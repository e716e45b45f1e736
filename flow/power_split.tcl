# ==============================================================================
# power_split.tcl : standard-cell power by unit and kind
# ==============================================================================

# Reads a database and the per-instance power table of a sign-off power run
# (TDEC_POWER_TABLE, columns instance, cell, internal, switching, leakage,
# total in watts) and prints the standard cells' power by unit and kind.
# Only registers keep their unit's name after flat synthesis. A gate takes the
# unit of the first register, SRAM or output port that it feeds, found by
# walking back from the registers in name order, so a gate shared by two
# units is counted once, with the first. A clock-tree cell takes the unit of
# its sinks, or "clock trunk" where they belong to more than one unit.
read_db $::env(TDEC_POWER_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Units by register name
# ------------------------------------------------------------------------------
set unit_patterns {
  {^g_engine\\?\[\d\\?\]\.u_engine\.u_hart_queue\.entry}  {hart queue entries}
  {^g_engine\\?\[\d\\?\]\.u_engine\.u_hart_queue\.}       {hart queue control}
  {^g_engine\\?\[\d\\?\]\.u_engine\.u_return_stack\.}     {return stacks}
  {^g_engine\\?\[\d\\?\]\.u_engine\.record}               {record queues}
  {^g_engine\\?\[\d\\?\]\.}                               {walk engines}
  {^g_lane\\?\[}                                          {lanes}
  {^g_rx_reset|^u_core_reset_sync}                        {reset synchronizers}
  {^u_deskew\.}                                           {deskew}
  {^u_parser\.}                                           {parser}
  {^g_bank\\?\[}                                          {code-map banks}
  {^u_codemap_xbar\.}                                     {crossbar}
  {^u_config\.}                                           {configuration}
  {^u_formatter\.}                                        {formatter}
}

proc unit_of_name {name} {
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return {other}
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
set kind [dict create]
set unit [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    dict set kind $name macro
    dict set unit $name [unit_of_name $name]
    lappend registers $inst
  } elseif {[is_register $inst]} {
    dict set kind $name register
    dict set unit $name [unit_of_name $name]
    lappend registers $inst
  } elseif {[is_clock_cell $inst]} {
    dict set kind $name {clock tree}
  } else {
    dict set kind $name logic
  }
}

# ------------------------------------------------------------------------------
# Logic by the register it feeds
# ------------------------------------------------------------------------------
proc walk_back {start_iterms owner} {
  set pending $start_iterms
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict get $::kind $name] ne "logic" || [dict exists $::unit $name]} continue
      dict set ::unit $name $owner
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      lappend inputs $iterm
    }
  }
  walk_back $inputs [dict get $unit [$inst getName]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach driver [[$bterm getNet] getITerms] {
    set inst [$driver getInst]
    set name [$inst getName]
    if {![$driver isOutputSignal] || [dict get $kind $name] ne "logic" || [dict exists $unit $name]} continue
    dict set unit $name {ports}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    walk_back $inputs {ports}
  }
}

# ------------------------------------------------------------------------------
# Clock cells by their sinks
# ------------------------------------------------------------------------------
proc sink_units {inst} {
  set name [$inst getName]
  if {[info exists ::clock_units($name)]} {
    return $::clock_units($name)
  }
  set units {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      set sink_kind [dict get $::kind [$sink getName]]
      if {$sink_kind eq "clock tree"} {
        lappend units {*}[sink_units $sink]
      } elseif {$sink_kind in {register macro}} {
        lappend units [dict get $::unit [$sink getName]]
      }
    }
  }
  set ::clock_units($name) [lsort -unique $units]
  return $::clock_units($name)
}

dict for {name cell_kind} $kind {
  if {$cell_kind ne "clock tree"} continue
  set units [sink_units [$block findInst $name]]
  if {[llength $units] == 1} {
    dict set unit $name [lindex $units 0]
  } else {
    dict set unit $name {clock trunk}
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set table [open $::env(TDEC_POWER_TABLE)]
gets $table
set power [dict create]
set unmatched 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set key [string map {\\ {}} $name]
  set found ""
  foreach candidate [list $name [regsub -all {([\[\]])} $key {\\\1}]] {
    if {[dict exists $kind $candidate]} {
      set found $candidate
      break
    }
  }
  if {$found eq ""} {
    incr unmatched
    continue
  }
  set cell_kind [dict get $kind $found]
  if {$cell_kind eq "macro"} continue
  set cell_unit [expr {[dict exists $unit $found] ? [dict get $unit $found] : {unreached}}]
  set sum [expr {[dict exists $power $cell_unit $cell_kind] ? [dict get $power $cell_unit $cell_kind] : 0.0}]
  dict set power $cell_unit $cell_kind [expr {$sum + $total * 1e3}]
}
close $table
if {$unmatched} {
  error "$unmatched rows of the power table name no instance of the database"
}

set kinds {{clock tree} register logic}
set totals [dict create {clock tree} 0.0 register 0.0 logic 0.0]
puts [format "POWER %-20s %10s %10s %10s %10s" unit {clock tree} registers logic total]
foreach cell_unit [lsort [dict keys $power]] {
  set row {}
  set sum 0.0
  foreach cell_kind $kinds {
    set value [expr {[dict exists $power $cell_unit $cell_kind] ? [dict get $power $cell_unit $cell_kind] : 0.0}]
    lappend row [format %.3f $value]
    set sum [expr {$sum + $value}]
    dict set totals $cell_kind [expr {[dict get $totals $cell_kind] + $value}]
  }
  puts [format "POWER %-20s %10s %10s %10s %10.3f" $cell_unit {*}$row $sum]
}
set row [lmap cell_kind $kinds {format %.3f [dict get $totals $cell_kind]}]
puts [format "POWER %-20s %10s %10s %10s %10.3f" total {*}$row \
  [expr [join [dict values $totals] +]]]
