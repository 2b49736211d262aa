# Before the global route: rebuffer strings out, diodes on the lanes' nets,
# then the layer capacities.
#
# Timing repair after the tree left strings of up to 30 rebuffer cells (buf_1,
# 0.1 ns each) on side branches of the router's paths, 2.5 ns on one path. The
# inner links of each string are taken out here, and the top's later repairs
# run without the buffering moves (SETUP_MOVE_SEQUENCE in config.mk).
set links {}
foreach cell [get_cells -quiet rebuffer*] {
  set name [get_full_name $cell]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
  if { [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]] } {
    lappend links $name
  }
}
puts "pre_route: [llength $links] rebuffer links taken out"
if { [llength $links] } {
  remove_buffers {*}$links
}

source $::env(OCC_FLOW)/occ_top/lane_antennas.tcl
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
