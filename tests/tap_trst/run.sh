#!/bin/sh
# The bench's TRST* check (tdo at its reset value at the first falling tck edge after
# trst_n rises, the premise of the TRST* multicycle path) seen to fail on a bad design:
# the bench is built with Verilator on a copy of the RTL in which the TAP loads tdo with 1
# outside the shift states (so the first falling edge after the release no longer loads
# the reset value 0), and one run (+test=registers, which releases trst_n at power-up)
# must end in BENCH FAIL with the check's message.
# The SRAMs are the kit's own models, the clock gate the scan shift test's model of the cell.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tap_trst}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$build"
mkdir -p "$build/rtl"

files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
for f in $files; do
  cp "$root/$f" "$build/rtl/"
done

# The one change: tdo's value outside SHIFT_IR and SHIFT_DR
python3 - "$build/rtl/occ_tap.sv" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
new, count = re.subn(r"(tdo <= data_shift\[0\];\s*\n\s*end else begin\s*\n\s*tdo <= )1'b0;", r"\g<1>1'b1;", text)
if count != 1:
    sys.exit("tap_trst: tdo's assignment outside the shift states not found in occ_tap.sv")
open(path, "w").write(new)
PY

srams="$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
srams="$srams $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl=$(for f in $files; do printf '%s ' "$build/rtl/$(basename "$f")"; done)

verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module occ_tb -Mdir "$build/obj" -o bench \
  -I"$root/tb" "$root/tests/scan_shift/sg13g2_slgcp_1.v" $srams $rtl "$root/tb/occ_tb.sv" >"$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; exit 1; }

(cd "$root" && "$build/obj/bench" +test=registers +period_ns=8.695) >"$build/registers.log" 2>&1 || true
if grep -q "BENCH FAIL" "$build/registers.log" && \
   grep -q "tdo 1 at the first falling tck edge after trst_n" "$build/registers.log"; then
  echo "tap_trst: the TRST* check failed on the TAP that loads tdo with 1 outside the shift states, as it must"
  grep -m1 "tdo 1 at the first falling tck edge" "$build/registers.log"
  exit 0
fi
echo "tap_trst: the TRST* check did not fail on the TAP that loads tdo with 1 outside the shift states"
tail -5 "$build/registers.log"
exit 1
