# Join the lanes' TopMetal1 straps across the channels and to the bands.
# pdngen drops the top's pieces in the channels as floating, so each strap
# that runs the full height of a lane is drawn once from the south edge of the
# die to the north edge, over the lanes' own pins and the top's band pieces.
source $::env(OCC_FLOW)/lib.tcl

set block [occ::block]
set die [$block getDieArea]
set lane [$block findInst u_lane0]
set master [$lane getMaster]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set lane_x [[$lane getBBox] xMin]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] != 0 || [$box yMax] != [$master getHeight] } {
        continue
      }
      odb::dbSBox_create $swire $layer [expr { $lane_x + [$box xMin] }] [$die yMin] \
        [expr { $lane_x + [$box xMax] }] [$die yMax] STRIPE
      incr straps
    }
  }
  puts "pdn_straps: $straps $net_name straps on TopMetal1 from the south edge to the north edge"
}
