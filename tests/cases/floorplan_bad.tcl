# A bad input for scripts/check_floorplan.tcl: one vector bank turned away
# from its channel, one matrix bank moved off the north edge and one LLR
# pin moved to the north edge. The check must fail on all three.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 10 * 2160}]
    $inst setPlacementStatus FIRM
    break
  }
}
set pin [lindex [[$block findBTerm llr_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2 + 400}]
odb::dbBox_create $pin $layer [expr {$x - 48}] [expr {[$die yMax] - 400}] [expr {$x + 48}] [$die yMax]
