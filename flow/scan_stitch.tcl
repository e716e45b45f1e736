# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

# Runs after global placement, so that the chains follow the cells and the
# repair that comes next buffers their longer hops.
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_util.tcl]
set units [scan_units $block]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# A domain is cut into strips of equal flop count from west to east, one strip
# for each chain. Each strip is walked north in its western half and back south
# in its eastern half, in bands a few rows high, so that a chain begins and
# ends near the test pins on the south edge.
set band [expr {round(2.16 * $microns)}]

proc strip_order {units band} {
  set ordered {}
  set by_x [lsort -integer -index 0 $units]
  set half [expr {([llength $by_x] + 1) / 2}]
  foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {north south} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set east [expr {!$east}]
    }
  }
  return $ordered
}

# The strips are cut by flop count, since a synchronizer unit holds two
set chains {}
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set total 0
foreach unit $core_units {
  incr total [llength [lindex $unit 2]]
}
set strip {}
set chain 0
set filled 0
foreach unit $core_units {
  lappend strip $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= ($chain + 1) * $total / 8.0 && $chain < 7} {
    dict set chains $chain [list core_clk [strip_order $strip $band]]
    set strip {}
    incr chain
  }
}
dict set chains $chain [list core_clk [strip_order $strip $band]]
foreach lane {0 1 2 3} {
  dict set chains [expr {8 + $lane}] [list rx_clk$lane [strip_order [dict get $units rx_clk$lane] $band]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has only QN, so every flop inverts the shifted bit. The chain's first
# scan input is its scan_in port, and its last flop drives scan_out in place of
# the tie cell that synthesis left there.
# Each scan port meets logic through a buffer of its own beside its pin, as
# every other port does after the flow's port buffering
proc port_buffer {block port_name direction name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TDEC_SCAN_PORT_BUFFER)] $name]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  if {$direction eq "input"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
}

set listed {}
dict for {chain entry} $chains {
  lassign $entry clock ordered
  set previous [port_net $block "scan_in\[$chain\]"]
  set flops {}
  foreach unit $ordered {
    foreach inst [lindex $unit 2] {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [output_net $block $inst]
      lappend flops $inst
    }
  }
  set last [[lindex $flops end] getName]
  if {[string first _sync.stage1 $last] >= 0} {
    error "chain $chain ends on the first stage $last"
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
  port_buffer $block "scan_in\[$chain\]" input scan_in_buffer_$chain
  port_buffer $block "scan_out\[$chain\]" output scan_out_buffer_$chain
  dict set listed $chain [list $clock $flops]
}
write_chain_list $::env(RESULTS_DIR)/scan_chains.txt flow/scan_stitch.tcl $listed
