# ==============================================================================
# bank_registers.tcl : code-map output registers beside their bank's pins
# ==============================================================================

# A bank's read data goes straight into its output register, and the response
# crossbar reads that register for every engine. Global placement pulled a
# quarter of bank 1's registers 20 um past the east side of the bank cluster
# in run 15. Moved back after global placement, they left the crossbar's
# logic where it was and stage T 49 ps short, so each register is held beside
# its pin during global placement instead, and the rest is placed around it.

# Each output register and the gates between it and its pin (the hold
# multiplexer), with the location beside the pin, outside the halo
proc bank_output_cells {} {
  set block [ord::get_db_block]
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set gap [expr {round(($::env(TDEC_MACRO_HALO) + 0.5) * $microns)}]
  set placed {}
  set registers 0

  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeram_256x64"} continue
    set box [$bank getBBox]
    set west [expr {[$bank getOrient] eq "R0"}]

    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "[$bank getName]/[[$iterm getMTerm] getName] has no pin shape"
      }

      # Outward from the macro edge, register first
      set cells {}
      set front [list $net]
      for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
        set next {}
        foreach front_net $front {
          foreach load [$front_net getITerms] {
            set cell [$load getInst]
            if {$cell eq $bank || $cell in $cells || ![$load isInputSignal]} continue
            if {[regexp {^S?DFF|^SDF} [[$cell getMaster] getName]]} {
              set cells [linsert $cells 0 $cell]
              incr registers
              continue
            }
            lappend cells $cell
            set output [$cell getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
        set front $next
      }

      set offset $gap
      foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$west} {
          set x [expr {[$box xMin] - $offset - $width}]
        } else {
          set x [expr {[$box xMax] + $offset}]
        }
        lappend placed [list $cell $x $pin_y]
        incr offset $width
      }
    }
  }
  if {$registers != 256} {
    error "expected 256 bank output registers behind the four banks' read data, found $registers"
  }
  return $placed
}

# Before global placement
proc fix_bank_registers {} {
  set placed [bank_output_cells]
  foreach entry $placed {
    lassign $entry cell x y
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
  }
  puts "Bank registers: [llength $placed] cells held beside the banks' read-data pins"
}

# After global placement, free for legalization
proc release_bank_registers {} {
  set placed [bank_output_cells]
  foreach entry $placed {
    set cell [lindex $entry 0]
    if {[$cell getPlacementStatus] ne "FIRM"} {
      error "[$cell getName] was not held during global placement"
    }
    $cell setPlacementStatus PLACED
  }
  puts "Bank registers: [llength $placed] cells released for legalization"
}
