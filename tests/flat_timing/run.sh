#!/bin/sh
# Flat timing of occ_top across the hierarchy, every mode at the slow and fast corners
# usage: run.sh [--inject]   (reads the layouts and parasitics that signoff wrote)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_out=${FLAT_TOP_OUT:-$root/build/signoff/occ_top}
lane_out=${FLAT_LANE_OUT:-$root/build/signoff/occ_lane}
build=$root/build/flat_timing
mkdir -p "$build"

scale=
case ${1:-} in
  --inject) scale=0.5 ;;
  "") ;;
  *) echo "unknown option $1"; exit 1 ;;
esac

failed=0
for mode in func shift capture mbist; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    log=$build/$mode.$corner.log
    FLAT_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_OUT=$top_out FLAT_LANE_OUT=$lane_out \
      ${scale:+FLAT_PERIOD_SCALE=$scale} \
      timeout 1800 sta -no_splash -exit "$root/tests/flat_timing/flat_timing.tcl" >"$log" 2>&1
    status=$?
    grep -E "^FLAT " "$log" || echo "FLAT $mode $corner: no result (status $status), see $log"
    grep -q "^FLAT PASS" "$log" && [ $status -eq 0 ] || failed=$((failed + 1))
  done
done
echo "flat timing: $failed of 8 mode and corner runs failed"
[ $failed -eq 0 ]
