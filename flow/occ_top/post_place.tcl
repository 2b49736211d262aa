# After the final global placement: the fences have done their work and are
# dropped, so that legalization and repair buffers are free of them; then the
# registers that carry the scan chains are set in lines, tie cells are
# shared, and the scan chains are stitched on the result
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(OCC_FLOW)/occ_top/spread_registers.tcl
source $::env(OCC_FLOW)/occ_top/scan_reorder.tcl
source $::env(OCC_FLOW)/occ_top/spine_buffers.tcl
