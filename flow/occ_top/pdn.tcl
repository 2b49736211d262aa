# Top grid: Metal1 rails, TopMetal1 straps in line with the lanes' own and
# joined across the channels, TopMetal2 straps east-west over the whole die

# Supply connections, lanes and SRAMs included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The lanes' TopMetal1 straps start 18.9 um into their core, which lies
# 7.68 um inside the lane; the top's are offset to meet them
set block [ord::get_db_block]
set core_west [expr { [[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) }]
set lane_core_west [expr { $::env(WEST_COLUMN) + 7.68 }]
set offset [expr { fmod($lane_core_west + 18.9 - $core_west, 75.6) }]

# Each rail's straps cover 8.2% of the width on both top layers
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.2 -pitch 75.6 -spacing 31.6 -offset $offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.2 -pitch 75.6 -spacing 31.6 -offset 18.9 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name lane -macro -cells occ_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# List SRAMs: Metal5 straps across the Metal4 pins of VDD!, VDDARRAY! and VSS!
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo {10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
