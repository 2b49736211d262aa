# Each lane's error input registers in one line along the lane's east edge,
# evenly over its height and in the order the placer gave them, so that the
# chains down the east column find a scan cell beside every lane. Detailed
# placement legalizes them. The placer's fences diverge on so few cells
# (GPL-0305), so they are placed here.
source $::env(OCC_FLOW)/lib.tcl

set block [occ::block]
set lane0 [[$block findInst u_lane0] getBBox]
set lane_east [occ::um [$lane0 xMax]]

for { set lane 0 } { $lane < 4 } { incr lane } {
  set box [[$block findInst u_lane$lane] getBBox]
  set errors {}
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    if { [string match err_* [[$iterm getMTerm] getName]] } {
      lappend errors {*}[occ::registers_on $iterm]
    }
  }
  set errors [lsort -unique $errors]
  occ::spread_line $errors [list [expr { $lane_east + 24.0 }] [occ::um [$box yMin]]] \
    [list [expr { $lane_east + 24.0 }] [occ::um [$box yMax]]]
  puts "spread: u_lane$lane, [llength $errors] error registers"
}
