# ==============================================================================
# macro_face.tcl : return stacks turned to face their logic
# ==============================================================================

# The floorplan faces each return stack towards the side where its engine is
# planned, but the placer spreads an engine into the free quarter that a
# fourth engine would hold, so after global placement each return stack is
# turned to face the cells that its outputs drive. Mirroring keeps the
# macro's box, and its supply rails span its full width, so the grid built
# over it still meets every rail.
set block [ord::get_db_block]
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  set low_x [$box xMin]
  set low_y [$box yMin]
  set high_x [$box xMax]
  set middle [expr {($low_x + $high_x) / 2.0}]
  set sum 0.0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load eq $inst || [[$load getMaster] isBlock]} continue
      set sum [expr {$sum + ([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2.0}]
      incr loads
    }
  }
  if {!$loads} {
    error "[$inst getName] drives no logic"
  }

  set logic_side [expr {$sum / $loads < $middle ? "west" : "east"}]
  set pin_side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
  if {$logic_side eq $pin_side} continue
  set orientation [expr {$logic_side eq "west" ? "R0" : "MY"}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  set turned [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $low_x - [$turned xMin]}] [expr {$y + $low_y - [$turned yMin]}]
  $inst setPlacementStatus FIRM
  set moved [$inst getBBox]
  if {[$moved xMin] != $low_x || [$moved yMin] != $low_y || [$moved xMax] != $high_x} {
    error "[$inst getName] moved when it was mirrored"
  }
  puts "Macro facing: [$inst getName] turned to $orientation, its $loads loads lie $logic_side"
}
