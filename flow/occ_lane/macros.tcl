# Window SRAM strips: n-1 and n along the north edge, n+2 and n+1 along the south
# edge, each with its pins facing the logic band between the strips
source $::env(OCC_FLOW)/lib.tcl

set west_offset 60.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set core [[occ::block] getCoreArea]
set core_bottom [occ::um [$core yMin]]
set core_top [occ::um [$core yMax]]

set sram_master [[occ::macro RM_IHPSG13_2P_512x32_* {u_buffer0[./]u_macro$}] getMaster]
set sram_width [occ::um [$sram_master getWidth]]
set sram_height [occ::um [$sram_master getHeight]]
set second_column [expr { $west_offset + $sram_width + 2 * $halo }]

# North strip, R0: the pins on the macro's lower edge face south
set north_y [expr { $core_top - $sram_height }]
occ::place_macro_at [occ::macro RM_IHPSG13_2P_512x32_* {u_buffer0[./]u_macro$}] $west_offset $north_y R0
occ::place_macro_at [occ::macro RM_IHPSG13_2P_512x32_* {u_buffer1[./]u_macro$}] $second_column $north_y R0

# South strip, MX: the pins face north
occ::place_macro_at [occ::macro RM_IHPSG13_2P_512x32_* {u_buffer3[./]u_macro$}] $west_offset $core_bottom MX
occ::place_macro_at [occ::macro RM_IHPSG13_2P_512x32_* {u_buffer2[./]u_macro$}] $second_column $core_bottom MX
