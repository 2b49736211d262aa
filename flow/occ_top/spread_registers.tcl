# Each lane's error input registers in one line along the lane's east edge,
# evenly over its height and in the order the placer gave them, so that the
# chains down the east column find a scan cell beside every lane. Detailed
# placement legalizes them. The placer's fences diverge on so few cells
# (GPL-0305), so they are placed here.
source $::env(OCC_FLOW)/lib.tcl

set block [occ::block]
set lane0 [[$block findInst u_lane0] getBBox]
set lane_east [occ::um [$lane0 xMax]]
set lane_west [occ::um [$lane0 xMin]]

for { set lane 0 } { $lane < 4 } { incr lane } {
  set box [[$block findInst u_lane$lane] getBBox]
  set errors {}
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    if { [string match err_* [[$iterm getMTerm] getName]] } {
      lappend errors {*}[occ::registers_on $iterm]
    }
  }
  set errors [lsort -unique -command occ::compare_names $errors]
  occ::spread_line $errors [list [expr { $lane_east + 24.0 }] [occ::um [$box yMin]]] \
    [list [expr { $lane_east + 24.0 }] [occ::um [$box yMax]]]
  puts "spread: u_lane$lane, [llength $errors] error registers"
}

# The combiner's pending thresholds and the register core's thresholds in a
# second line beside u_lane2 and u_lane3, where the error registers alone are
# too few for the chains that return down the east column, and twelve of them
# beside the scan outputs there. They load once per block or per register
# write, so the longer wires cost no cycle.
set lane3 [[$block findInst u_lane3] getBBox]
set thresholds [concat [occ::scan_cells {^u_combiner\.pending_thresholds}] [occ::scan_cells {^u_reg_core\.thresholds}]]
set bottom [occ::um [$lane3 yMin]]
set k 0
foreach inst [lrange $thresholds 0 11] {
  $inst setLocation [occ::dbu [expr { $lane_east + 14.0 + 22.0 * ($k % 6) }]] [occ::dbu [expr { $bottom - 66.0 + 30.0 * ($k / 6) }]]
  incr k
}
occ::spread_line [lrange $thresholds 12 end] [list [expr { $lane_east + 54.0 }] [expr { $bottom + 20.0 }]] \
  [list [expr { $lane_east + 54.0 }] [expr { [occ::um [[[$block findInst u_lane2] getBBox] yMax]] - 150.0 }]]
puts "spread: [llength $thresholds] threshold registers beside u_lane2 and u_lane3, 12 of them by the scan outputs"

# The register file's held thresholds in the same line beside u_lane1 and
# u_lane0, where the chains down the east column need more cells than the
# error registers. They load only on a COMMIT, on the 40 ns host_clk, and the
# core takes them through its synchronized request, so the longer wires cost
# no cycle. Left to the placer they gather by the register port in the north.
set lane1 [[$block findInst u_lane1] getBBox]
set held [occ::scan_cells {^u_reg_file\.held_thresholds}]
occ::spread_line $held [list [expr { $lane_east + 54.0 }] [expr { [occ::um [$lane1 yMin]] + 100.0 }]] \
  [list [expr { $lane_east + 54.0 }] [expr { [occ::um [$lane0 yMax]] - 100.0 }]]
puts "spread: [llength $held] held threshold registers beside u_lane1 and u_lane0"

# The core reset synchronizer and the test mux after it halfway up the west
# column, by the channel between u_lane1 and u_lane2. Its output goes to
# every lane's core_rst_n pin, halfway up each lane's west edge, and the
# lanes need it 2 ns before their clock pin: left to the placer beside the
# reset port at the south end, it reached u_lane0 through 3.4 ns of wire.
set lane2 [[$block findInst u_lane2] getBBox]
set reset_y [expr { ([occ::um [$lane1 yMin]] + [occ::um [$lane2 yMax]]) / 2.0 }]
set reset_driver [[[[[$block findInst u_lane0] findITerm core_rst_n] getNet] getFirstOutput] getInst]
$reset_driver setLocation [occ::dbu [expr { $lane_west - 24.0 }]] [occ::dbu $reset_y]
set k 0
foreach inst [lsort -command occ::compare_names [occ::scan_cells {^u_core_reset\.}]] {
  $inst setLocation [occ::dbu [expr { $lane_west - 60.0 - 20.0 * $k }]] [occ::dbu $reset_y]
  incr k
}
puts "spread: [$reset_driver getName] and $k reset synchronizer registers halfway up the west column"

# Registers west of u_list0 into the corner above the west end of u_lane0,
# which the placer leaves empty, so that the chains turning from the west
# column into the north band have a scan cell within reach
set list0 [[occ::macro RM_IHPSG13_1P_512x64_* {u_list0[./]u_macro$}] getBBox]
set lane0_top [occ::um [$lane0 yMax]]
set corner_x [occ::um [$lane0 xMin]]
set near {}
foreach inst [occ::scan_cells] {
  lassign [occ::center $inst] x y
  if { $y > $lane0_top && $x > $corner_x && $x < [occ::um [$list0 xMin]] &&
       ![string match *first_stage* [$inst getName]] } {
    lappend near [list $inst [expr { $x - $corner_x + $y - $lane0_top }]]
  }
}
set corner_count 30
set corner [lmap entry [lrange [lsort -real -index 1 $near] 0 [expr { $corner_count - 1 }]] { lindex $entry 0 }]
set k 0
foreach inst [lsort -command occ::compare_names $corner] {
  set x [expr { $corner_x + 40.0 + 55.0 * ($k % 2) }]
  set y [expr { $lane0_top + 9.0 + 5.0 * ($k / 2) }]
  $inst setLocation [occ::dbu $x] [occ::dbu $y]
  incr k
}
puts "spread: [llength $corner] registers into the corner above u_lane0's west end"

# Input buffer registers nearest the south edge down into the empty south band
# under the west column, so that each of the scan ports there has a scan cell
# of its own within a hop. They move by about 100 um.
set core_bottom [occ::um [[$block getCoreArea] yMin]]
set low {}
foreach inst [occ::scan_cells {^u_load_input\.buffer_}] {
  lassign [occ::center $inst] x y
  if { $x < $lane_west } {
    lappend low [list $inst $y]
  }
}
set core_west [occ::um [[$block getCoreArea] xMin]]
set south_count 24
set k 0
foreach entry [lsort -real -index 1 [lmap entry [lrange [lsort -real -index 1 $low] 0 [expr { $south_count - 1 }]] {
    lassign [occ::center [lindex $entry 0]] x y
    list [lindex $entry 0] $x }]] {
  set x [expr { $core_west + 8.0 + ($lane_west - $core_west - 36.0) * $k / ($south_count - 1) }]
  [lindex $entry 0] setLocation [occ::dbu $x] [occ::dbu [expr { $core_bottom + 8.0 + 30.0 * ($k % 2) }]]
  incr k
}
puts "spread: $k input buffer registers into the south band"

# Global placement leaves a few scan registers over a lane; they go to the
# nearer column beside it
set halo 10.0
foreach inst [occ::scan_cells] {
  lassign [occ::center $inst] x y
  foreach lane {0 1 2 3} {
    set box [[$block findInst u_lane$lane] getBBox]
    if { $x > $lane_west - $halo && $x < $lane_east + $halo &&
         $y > [occ::um [$box yMin]] - $halo && $y < [occ::um [$box yMax]] + $halo } {
      set side [expr { $x - $lane_west < $lane_east - $x ? $lane_west - $halo - 20.0 : $lane_east + $halo + 10.0 }]
      $inst setLocation [occ::dbu $side] [[$inst getBBox] yMin]
      puts "spread: [$inst getName] off u_lane$lane"
    }
  }
}
