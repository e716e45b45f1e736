# ==============================================================================
# bank_registers.tcl : code-map output registers beside their bank's pins
# ==============================================================================

# A bank's read data goes straight into its output register, and the response
# crossbar reads that register for every engine. Global placement pulled a
# quarter of bank 1's registers 20 um past the east side of the bank cluster
# in run 15, leaving the read data a wire across the macro, so each register
# is put back beside its pin, outside the halo, before the resizer and the
# detailed placement.
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set gap [expr {round(($::env(TDEC_MACRO_HALO) + 0.5) * $microns)}]

proc is_register {inst} {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}

# The read data reaches each register through its hold multiplexer, so the
# gates between the pin and the register move with it.
set registers 0
set moved 0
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

    set cells {}
    set front [list $net]
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
      set next {}
      foreach front_net $front {
        foreach load [$front_net getITerms] {
          set cell [$load getInst]
          if {$cell eq $bank || $cell in $cells || ![$load isInputSignal]} continue
          lappend cells $cell
          if {[is_register $cell]} {
            incr registers
            continue
          }
          set output [$cell getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set front $next
    }

    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if {$west} {
        set x [expr {[$box xMin] - $gap - $width}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      $cell setLocation $x $pin_y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
if {$registers != 256} {
  error "expected 256 bank output registers behind the four banks' read data, found $registers"
}
puts "Bank registers: $registers output registers and [expr {$moved - $registers}] gates beside their pins"
