# Taps and lanes balanced, then the common steps after the tree: constraints
# read again, timing repair
source $::env(OCC_FLOW)/occ_top/clock_balance.tcl
source $::env(OCC_FLOW)/post_cts.tcl

# Timing repair can leave a string of rebuffer cells on a long path that it
# then fails to fix. The inner links of each string are taken out and the
# paths repaired again from the bare wire.
set links {}
foreach cell [get_cells -quiet rebuffer*] {
  set name [get_full_name $cell]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
  if { [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]] } {
    lappend links $name
  }
}
puts "post_cts: [llength $links] rebuffer links taken out"

if { [llength $links] } {
  remove_buffers {*}$links
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
}
