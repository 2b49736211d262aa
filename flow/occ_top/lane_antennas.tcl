# Antenna diodes on the nets across each lane's edge
#
# The lane's abstract carries no antenna values, so the router's antenna
# check passes nets into and out of a lane that the layout breaks. A diode
# goes beside every lane input pin and beside every gate that a lane output
# drives, before the global route.
source $::env(OCC_FLOW)/lib.tcl

set block [occ::block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc occ::add_diode { net x y } {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode lane_antenna_$count]
  [$inst findITerm A] connect $net
  $inst setLocation [occ::dbu $x] [occ::dbu $y]
  $inst setPlacementStatus PLACED
  incr count
}

foreach lane [$block getInsts] {
  if { ![[$lane getMaster] isBlock] || [[$lane getMaster] getName] ne "occ_lane" } {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    lassign [occ::iterm_position $iterm] x y
    if { [$iterm isInputSignal] } {
      # Beside the pin, outside the lane's halo
      occ::add_diode $net [expr { $x < [occ::um [[$lane getBBox] xMin]] + 1.0 ? $x - 14.0 : $x + 12.0 }] $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lassign [occ::center [$load getInst]] load_x load_y
          occ::add_diode $net $load_x $load_y
        }
      }
    }
  }
}
puts "lane_antennas: $count diodes"

global_connect
detailed_placement
