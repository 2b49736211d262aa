# Lanes stacked north to south on one x origin with plain channels between
# them, and the two candidate list SRAMs in the north band, pins facing south
source $::env(OCC_FLOW)/lib.tcl

set west_column $::env(WEST_COLUMN)
set south_band $::env(SOUTH_BAND)
set lane_height $::env(LANE_HEIGHT)
set channel $::env(LANE_CHANNEL)

for { set lane 0 } { $lane < 4 } { incr lane } {
  set y [expr { $south_band + (3 - $lane) * ($lane_height + $channel) }]
  occ::place_macro_at [occ::macro occ_lane "^u_lane$lane\$"] $west_column $y R0
}

# List SRAMs flush with the north edge of the core, side by side above the lanes
set core [[occ::block] getCoreArea]
set list0 [occ::macro RM_IHPSG13_1P_512x64_* {u_list0[./]u_macro$}]
set list_width [occ::um [[$list0 getMaster] getWidth]]
set list_height [occ::um [[$list0 getMaster] getHeight]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set north_y [expr { [occ::um [$core yMax]] - $list_height }]
set first_x [expr { $west_column + ($::env(LANE_WIDTH) - 2 * $list_width - 2 * $halo) / 2.0 }]
occ::place_macro_at $list0 $first_x $north_y R0
occ::place_macro_at [occ::macro RM_IHPSG13_1P_512x64_* {u_list1[./]u_macro$}] \
  [expr { $first_x + $list_width + 2 * $halo }] $north_y R0
