#!/bin/sh
# Four-state check of occ_top's control outputs after reset (Icarus)
# usage: run.sh [--inject] [NETLIST...]   (RTL from design.json when no netlist is given)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
inject=
netlists=
for argument in "$@"; do
  case $argument in
    --inject) inject=+inject ;;
    -*) echo "unknown option $argument"; exit 1 ;;
    *) [ -f "$argument" ] || { echo "missing netlist $argument"; exit 1; }
       netlists="$netlists $argument" ;;
  esac
done

build=$root/build/dft/xcheck/rtl
[ -z "$netlists" ] || build=$root/build/dft/xcheck/netlist
mkdir -p "$build"

# Design sources
if [ -z "$netlists" ]; then
  sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  sources=$(for file in $sources; do [ -f "$root/$file" ] || { echo "missing $file" >&2; exit 1; }; echo "$root/$file"; done)
else
  # Flops get a Q delay, or Icarus loses bits behind a clock tree
  python3 "$root/tests/scan_shift/cell_models.py" --q-delay 0.05 \
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" $netlists >"$build/cells.v"
  sources="$netlists $build/cells.v"
fi

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  "$here/xcheck_tb.sv" $sources "$root/tests/scan_shift/sg13g2_slgcp_1.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }

start=$(date +%s)
vvp -n "$build/xcheck.vvp" $inject >"$build/sim.log" 2>&1 || true
grep -E "^(UNKNOWN|checked|traffic|XCHECK)" "$build/sim.log" || true
echo "runtime $(( $(date +%s) - start )) s"
grep -q "^XCHECK PASS" "$build/sim.log"
