# Targets that sign-off does not measure: cells as placed and hold-buffer area.
# usage: openroad -no_init -exit scripts/check_targets.tcl with TARGETS_ODB set,
# and TARGETS_HOLD_PCT to change the hold-buffer limit (default 10)

if { ![info exists ::env(TARGETS_ODB)] || ![file exists $::env(TARGETS_ODB)] } {
  puts "check_targets: MISS no database (TARGETS_ODB)"
  exit 1
}
set hold_limit 10.0
if { [info exists ::env(TARGETS_HOLD_PCT)] } {
  set hold_limit $::env(TARGETS_HOLD_PCT)
}
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells as placed: fill, decap and tap cells and macros are left out
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master isEndCap] } {
    continue
  }
  if { [regexp {fill|decap|tap} [$master getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set cell_area [expr { $cell_area + $area }]

  # The resizer names the delay cells that it inserts for hold hold<N>
  if { [string match hold* [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
  }
}
if { $cells == 0 } {
  puts "check_targets: MISS no standard cells in $::env(TARGETS_ODB)"
  exit 1
}

set hold_pct [expr { 100.0 * $hold_area / $cell_area }]
puts [format "cells as placed: %d, cell area %.0f um2" $cells $cell_area]
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of cell area (limit %.1f%%)" \
  $hold_cells $hold_area $hold_pct $hold_limit]
if { $hold_pct >= $hold_limit } {
  puts "check_targets: MISS hold-buffer area"
  exit 1
}
puts "check_targets: PASS"
