# Flat timing of occ_top with every lane as its own routed netlist and parasitics,
# for one mode and one corner. Prints one FLAT line with the worst setup and hold slack.
set root $::env(FLAT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP_OUT)
set lane_out $::env(FLAT_LANE_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need { path } {
  if { ![file exists $path] } {
    puts "FLAT FAIL: missing $path"
    exit 1
  }
  return $path
}

# Libraries of the corner: cells and both SRAMs, never the lane's own view.
# Each is the copy that the flow and the sign-off command read: the ORFS
# platform's where it has one (the cells, revision 0.1.3, and the 512x64
# SRAM), else the kit's. The kit's own cell Liberty is a later revision
# (0.1.4) that neither reads: FLAT_CELL_LIB names another folder of cell
# Liberty (such as the kit's) for a comparison run.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib $platform_lib
if { [info exists ::env(FLAT_CELL_LIB)] && $::env(FLAT_CELL_LIB) ne "" } {
  set cell_lib $::env(FLAT_CELL_LIB)
}
proc library { platform_lib kit_lib name } {
  if { [file exists $platform_lib/$name] } {
    return $platform_lib/$name
  }
  return [need $kit_lib/$name]
}
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C} $corner]
read_liberty [need $cell_lib/sg13g2_stdcell_$corner.lib]
puts "FLAT cell library [file normalize $cell_lib/sg13g2_stdcell_$corner.lib]"
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [library $platform_lib $kit/sg13g2_sram/lib ${sram}_$sram_corner.lib]
}

# Netlists: the lane's first, so that the top links its copies to it
read_verilog [need $lane_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design occ_top

# Parasitics, each lane copy from the lane's own extraction
read_spef [need $top_out/parasitics/$corner.spef]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane [need $lane_out/parasitics/$corner.spef]
}

# The constraints count port budgets from the built tree's mean arrival
cd $root
set ::clock_tree_built 1
read_sdc [need constraints/occ_top/$mode.sdc]
set_propagated_clock [all_clocks]
if { [info exists ::env(FLAT_PERIOD_SCALE)] } {
  # Deliberate failing run: every clock made faster
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    create_clock -name [get_name $clock] -period [expr { $period * $::env(FLAT_PERIOD_SCALE) }] \
      [get_property $clock sources]
  }
  set_propagated_clock [all_clocks]
}

# Every loaded net must carry parasitics
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver ne "" } {
    set net [get_nets -quiet -of_objects $driver]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    puts "unannotated driver not found: $name"
    incr unannotated
    continue
  }
  # SRAM outputs that drive nothing have no net to annotate
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    puts "unannotated: $name"
    incr unannotated
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay min -digits 3
puts [format "FLAT %s %s setup %.3f hold %.3f unannotated %d" $mode $corner $setup $hold $unannotated]
if { $setup < 0 || $hold < 0 || $unannotated > 0 } {
  puts "FLAT FAIL: $mode $corner"
  exit 1
}
puts "FLAT PASS: $mode $corner"
exit 0
