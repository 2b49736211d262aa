#!/bin/sh
# Stuck-at fault runs of the lane MBIST controller on the kit's SRAM model (Icarus)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mbist_fault}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s mbist_fault_tb -o "$build/mbist_fault.vvp" \
  "$root/rtl/occ_pkg.sv" \
  "$root/rtl/occ_sync.sv" \
  "$root/rtl/occ_clock_gate.sv" \
  "$root/rtl/occ_sram_window.sv" \
  "$root/rtl/occ_mbist_link.sv" \
  "$root/rtl/occ_mbist.sv" \
  "$root/tests/mbist_fault/mbist_fault_tb.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  >"$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log"; exit 1; }

failed=0

run_case() {
  name=$1
  shift
  vvp -n "$build/mbist_fault.vvp" "$@" >"$build/$name.log" 2>&1 || true
  if grep -q "^MBIST FAULT PASS" "$build/$name.log" && ! grep -q "ERROR" "$build/$name.log"; then
    echo "PASS $name: $(grep '^log:' "$build/$name.log")"
  else
    echo "FAIL $name"
    grep -E "MISMATCH|ERROR|^log:" "$build/$name.log" | sed 's/^/  /'
    failed=1
  fi
}

# With --wrong-address the expected address is off by one, so the script must fail
if [ "${1:-}" = "--wrong-address" ]; then
  run_case wrong_address +fault0_mem=2 +fault0_addr=300 +fault0_bit=17 +fault0_value=1 \
    +expect_fail=1 +expect_mem=2 +expect_addr=301
  exit $failed
fi

# Clean run, after a run that the TAP stops halfway
run_case clean +expect_fail=0 +abort_at=2500
grep "^full run" "$build/clean.log"

# Stuck at 1, found by the first read of zeros
run_case stuck_one +fault0_mem=2 +fault0_addr=300 +fault0_bit=17 +fault0_value=1 \
  +expect_fail=1 +expect_mem=2 +expect_addr=300

# Stuck at 0 at the top address, found by the first read of ones
run_case stuck_zero +fault0_mem=0 +fault0_addr=511 +fault0_bit=31 +fault0_value=0 \
  +expect_fail=1 +expect_mem=0 +expect_addr=511

# Same address in two macros: the lower macro is logged
run_case tie +fault0_mem=3 +fault0_addr=77 +fault0_bit=0 +fault0_value=1 \
  +fault1_mem=1 +fault1_addr=77 +fault1_bit=9 +fault1_value=1 \
  +expect_fail=1 +expect_mem=1 +expect_addr=77

# The first failure in time is logged, not the lowest address
run_case first_in_time +fault0_mem=0 +fault0_addr=10 +fault0_bit=4 +fault0_value=0 \
  +fault1_mem=3 +fault1_addr=400 +fault1_bit=22 +fault1_value=1 \
  +expect_fail=1 +expect_mem=3 +expect_addr=400

exit $failed
