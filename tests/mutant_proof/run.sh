#!/bin/sh
# Proofs that three surviving mutants change no output that a user of the block can see
# usage: run.sh [--inject]
# Each proof copies the RTL, writes a renamed copy of one module with the survivor's change
# (change.py), and proves with SymbiYosys (abc pdr, or k-induction where the miter says so, from a
# start of zeros) that the miter's assertions hold in every cycle. With --inject the copy gets a
# change that the ports do show instead, so every proof must fail (tests/expect_fail.sh).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutant_proof
build=${BUILD_DIR:-$root/build/mutant_proof}
inject=
[ "${1:-}" = "--inject" ] && inject=--inject
rm -rf "$build"
mkdir -p "$build"
failed=0

# prove NAME MODULE MITER FILE...
prove() {
  name=$1
  module=$2
  miter=$3
  shift 3
  dir=$build/$name
  mkdir -p "$dir"
  for f in "$@"; do
    cp "$root/rtl/$f" "$dir/"
  done
  cp "$here/$miter.sv" "$dir/"
  for f in $models $map; do
    cp "$here/$f" "$dir/"
  done
  python3 "$here/change.py" "$name" "$root/rtl/$module.sv" "$dir/${module}_changed.sv" $inject
  files="$* ${module}_changed.sv $models $miter.sv"

  cat >"$dir/$name.sby" <<SBY
[options]
mode prove
$options

[engines]
$engine

[script]
read_slang --top $miter -j 1 --single-unit --ignore-timing $files
setattr -unset keep
setattr -mod -unset keep_hierarchy
$gating
prep -flatten -top $miter
memory_map
opt -fast
setundef -zero -init
opt_merge -share_all
opt_clean

[files]
$(for f in $files $map; do echo "$dir/$f"; done)
SBY

  (cd "$dir" && sby -f "$name.sby" >sby.log 2>&1) || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir/sby.log" | tail -1)
  [ -n "$verdict" ] || verdict=ERROR
  echo "$verdict $name $(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/in \1 s/p' "$dir/sby.log" | tail -1)"
  grep -m1 "failed assertion" "$dir/sby.log" | sed 's/^.*summary: */  /' || true
  [ "$verdict" = PASS ] || failed=1
}

models=
map=
options=
engine="abc pdr"
gating=
prove load occ_load_input load_miter occ_pkg.sv occ_load_input.sv occ_load_router.sv
prove field occ_lane_field field_miter occ_pkg.sv occ_lane_field.sv occ_lane_pair.sv

# The lane proof steps every flop once per core cycle and turns the read clock into an enable.
# The assertion fails if a flop outside the core clock is left unmapped.
models=gate_enable.v
map=gate_enable_map.v
options="depth 8"
engine="smtbmc yices"
gating="proc
opt_dff
opt_clean
select -set gated t:\$dff t:\$dffe t:\$adff t:\$adffe %u %u %u w:core_clk %co1:+[CLK] %d
techmap -max_iter 1 -map $map @gated
select -assert-none t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$dlatch %u %u %u %u %u w:core_clk %co1:+[CLK] %d"
prove lane occ_lane_sequencer lane_miter occ_pkg.sv occ_lane_sequencer.sv occ_lane_field.sv occ_clock_gate.sv

if [ $failed -ne 0 ]; then
  echo "MUTANT PROOF FAIL"
  exit 1
fi
echo "MUTANT PROOF PASS"
