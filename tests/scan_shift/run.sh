#!/bin/sh
# Scan shift through every chain of a level's database (Verilator)
# usage: run.sh LEVEL ODB [LANE_ODB] [--inject]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

level=${1:?usage: run.sh LEVEL ODB [LANE_ODB] [--inject]}
odb=${2:?usage: run.sh LEVEL ODB [LANE_ODB] [--inject]}
shift 2
lane_odb=$root/build/occ_lane/results/ihp-sg13g2/occ_lane/base/6_final.odb
inject=
for argument in "$@"; do
  case $argument in
    --inject) inject=+inject ;;
    -*) echo "unknown option $argument"; exit 1 ;;
    *) lane_odb=$argument ;;
  esac
done
build=$root/build/dft/scan_shift/$level/$(basename "$odb" .odb)
mkdir -p "$build"
start=$(date +%s)

# Netlists from the databases
write_netlist() {
  [ -f "$1" ] || { echo "missing database $1"; exit 1; }
  ODB=$1 NETLIST=$2 openroad -no_init -exit "$here/write_netlist.tcl" >"$2.log" 2>&1 \
    || { cat "$2.log"; exit 1; }
  [ -s "$2" ] || { echo "no netlist from $1"; exit 1; }
}
write_netlist "$odb" "$build/$level.v"
netlists=$build/$level.v
if [ "$level" != occ_lane ]; then
  write_netlist "$lane_odb" "$build/occ_lane.v"
  netlists="$netlists $build/occ_lane.v"
fi

# Cell and SRAM models
python3 "$here/cell_models.py" "$liberty" $netlists >"$build/cells.v"
srams=
for macro in $(cat $netlists | grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' | sort -u); do
  srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
done
srams="$srams $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
srams="$srams $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Chains and bench
python3 "$here/make_bench.py" "$level" "$build" $netlists

verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  "$build/scan_shift_tb.sv" $netlists "$build/cells.v" "$here/sg13g2_slgcp_1.v" $srams \
  >"$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/scan_shift" $inject >"$build/sim.log" 2>&1 || true
grep -E "^(MISMATCH|chain|SCAN SHIFT)" "$build/sim.log" || true
echo "runtime $(( $(date +%s) - start )) s"
grep -q "^SCAN SHIFT PASS" "$build/sim.log"
