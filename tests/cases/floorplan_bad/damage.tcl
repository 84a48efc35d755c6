# Deliberate damage for the check's own test: a turned SRAM, a point-stream
# pin moved to the north edge, a halo without its blockage and a cell pushed
# into a halo.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *quat_even*macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    set halo_y [expr {[[$inst getBBox] yMin] - 10000}]
    set halo_x [expr {[[$inst getBBox] xMin] + 50000}]
  }
}

set pin [lindex [[$block findBTerm pt_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 600000 [expr {[$die yMax] - 400}] 600400 [$die yMax]

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] getDY] == 40000} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation $halo_x $halo_y
    break
  }
}
