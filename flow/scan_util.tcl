# ==============================================================================
# scan_util.tcl : scan flops, shift units and chain nets
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock domain of a scan flop
# ------------------------------------------------------------------------------
# The clock net is followed back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# ------------------------------------------------------------------------------
# Shift units
# ------------------------------------------------------------------------------
# A synchronizer's stages shift as one unit, first stage first, so that no
# first stage drives anything but its own second stage. Every other flop is a
# unit of its own. The second stage is the flop whose D the first stage
# drives, directly or through one inverter or buffer.
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      lappend nets [[$load findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# Units of every scan flop by clock port: {clock {{x y members} ...}}, where
# x and y are the first member's location
proc scan_units {block} {
  set domains {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    dict set domains [$inst getName] $clock
    lappend flops $inst
  }

  set second_stages {}
  set second_names {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string first _sync.stage1 $name] < 0} continue
    set partner [next_stage $inst]
    if {[llength $partner] != 1 || [dict get $domains [$partner getName]] ne [dict get $domains $name]} {
      error "synchronizer stage $name has no single second stage in its clock domain"
    }
    dict set second_stages $name $partner
    dict set second_names [$partner getName] 1
  }

  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $second_names $name]} continue
    set members [list $inst]
    if {[dict exists $second_stages $name]} {
      lappend members [dict get $second_stages $name]
    }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domains $name] [list $x $y $members]
  }
  return $units
}

# ------------------------------------------------------------------------------
# Chain nets
# ------------------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# One line for each chain, as the scan shift simulation reads them
proc write_chain_list {file writer chains} {
  set listing [open $file w]
  puts $listing "# Written by $writer: one line for each scan chain"
  foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    puts $listing "chain $chain clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    puts [format "Scan chain %2d on %-8s %5d flops" $chain $clock [llength $flops]]
  }
  close $listing
}
