# Placement fences for the final global placement, dropped after it
# (post_place.tcl). Each fence holds a group of registers and the logic that
# serves only them.
source $::env(OCC_FLOW)/lib.tcl

set block [occ::block]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set lane_west $::env(WEST_COLUMN)
set lane_height $::env(LANE_HEIGHT)
set pitch [expr { $lane_height + $::env(LANE_CHANNEL) }]

# Each lane's write staging beside its west edge, in the column's eastern
# part, so that the load words can pass west of it
set staging_west [expr { $lane_west - $halo - $::env(STAGING_WIDTH) }]

for { set lane 0 } { $lane < 4 } { incr lane } {
  set inst [$block findInst u_lane$lane]
  set bottom [expr { $::env(SOUTH_BAND) + (3 - $lane) * $pitch }]
  set top [expr { $bottom + $lane_height }]

  set staging {}
  foreach iterm [$inst getITerms] {
    if { [string match wr_* [[$iterm getMTerm] getName]] } {
      lappend staging {*}[occ::registers_on $iterm]
    }
  }
  set staging [lsort -unique $staging]
  occ::fence staging$lane [list $staging_west $bottom [expr { $lane_west - $halo }] $top] \
    [concat $staging [occ::exclusive_cone $staging]]
}

# Combiner and classifier at mid-height in the east column, beside the label
# pins; its error input registers are spread along the lanes after placement
set die_height [occ::um [[$block getDieArea] dy]]
set lane_east [expr { $lane_west + $::env(LANE_WIDTH) }]
set core_east [occ::um [[$block getCoreArea] xMax]]
set combiner {}
foreach inst [$block getInsts] {
  if { [regexp {^u_combiner[./]} [$inst getName]] && ![regexp {input_error} [$inst getName]] &&
       ![occ::is_logic $inst] } {
    lappend combiner $inst
  }
}
occ::fence combiner [list [expr { $lane_east + $halo }] [expr { $die_height / 2.0 - $::env(COMBINER_HEIGHT) / 2.0 }] \
  $core_east [expr { $die_height / 2.0 + $::env(COMBINER_HEIGHT) / 2.0 }]] \
  [concat $combiner [occ::exclusive_cone $combiner]]
