#!/bin/sh
# Flat timing of occ_top across the hierarchy, every mode at the slow and fast corners
# usage: run.sh [--inject]   (reads the layouts and parasitics that signoff wrote)
# With --inject every clock period is halved, and the script exits 0 only when every
# run gives its result and at least one of them fails on slack, as it must; a run
# that gives no result fails the script in either case.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_out=${FLAT_TOP_OUT:-$root/build/signoff/occ_top}
lane_out=${FLAT_LANE_OUT:-$root/build/signoff/occ_lane}
build=${FLAT_BUILD:-$root/build/flat_timing}
mkdir -p "$build"

scale=
case ${1:-} in
  --inject) scale=0.5 ;;
  "") ;;
  *) echo "unknown option $1"; exit 1 ;;
esac

failed=0
missing=0
for mode in func shift capture mbist; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    log=$build/$mode.$corner.log
    FLAT_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_OUT=$top_out FLAT_LANE_OUT=$lane_out \
      env ${scale:+FLAT_PERIOD_SCALE=$scale} \
      timeout 1800 sta -no_splash -exit "$root/tests/flat_timing/flat_timing.tcl" >"$log" 2>&1
    status=$?
    if grep -qE "^FLAT $mode $corner setup -?[0-9.]+ hold -?[0-9.]+ " "$log"; then
      grep -E "^FLAT " "$log"
    else
      echo "FLAT $mode $corner: no result (status $status), see $log"
      missing=$((missing + 1))
    fi
    grep -q "^FLAT PASS" "$log" && [ $status -eq 0 ] || failed=$((failed + 1))
  done
done
echo "flat timing: $failed of 8 mode and corner runs failed, $missing gave no result"
if [ -n "$scale" ]; then
  [ $missing -eq 0 ] && [ $failed -gt 0 ]
else
  [ $failed -eq 0 ]
fi
