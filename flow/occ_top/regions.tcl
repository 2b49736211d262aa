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
  set staging [lsort -unique -command occ::compare_names $staging]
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

# Load control beside the north end of the input stage, in the column's
# western part: each channel's choice, the fill flags, write indexes and
# block marker, and the sequencer's start rule that reads them. The routed
# words stay free, since a fence north of the input stage sent every load
# word north through it and back south to the lower lanes' staging.
# The placer pulled these toward their loads along the column, which put the
# decode from the input stage and the start rule across 2 mm in one cycle.
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [occ::is_logic $inst] || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {^u_load_router\.(route_valid|full|write_index|discard|block_field|block_first|fill_half)\y} $name] ||
       [regexp {^u_sequencer\.(kept_|rest_|list_dropped|period_|start_first)} $name] } {
    lappend control $inst
  }
}
set control_south [expr { $::env(SOUTH_BAND) + 1.2 * $pitch }]
occ::fence load_control [list [expr { [occ::um [[$block getCoreArea] xMin]] + 2.0 }] $control_south \
  [expr { $staging_west - 4.0 }] [expr { $control_south + 600.0 }]] \
  [concat $control [occ::exclusive_cone $control]]
