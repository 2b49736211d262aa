#!/bin/sh
# Proofs that two surviving mutants change no output that a user of the block can see
# usage: run.sh [--inject]
# Each proof copies the RTL, writes a renamed copy of one module with the survivor's change
# (change.py), and proves with SymbiYosys (abc pdr, from a start of zeros, every input free) that
# the miter's assertions hold in every cycle. With --inject the copy gets a change that the ports do
# show instead, so every proof must fail (tests/expect_fail.sh).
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
  python3 "$here/change.py" "$name" "$root/rtl/$module.sv" "$dir/${module}_changed.sv" $inject
  files="$* ${module}_changed.sv $miter.sv"

  cat >"$dir/$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top $miter -j 1 --single-unit --ignore-timing $files
setattr -unset keep
setattr -mod -unset keep_hierarchy
prep -flatten -top $miter
memory_map
opt -fast
setundef -zero -init
opt_merge -share_all
opt_clean

[files]
$(for f in $files; do echo "$dir/$f"; done)
SBY

  (cd "$dir" && sby -f "$name.sby" >sby.log 2>&1) || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir/sby.log" | tail -1)
  [ -n "$verdict" ] || verdict=ERROR
  echo "$verdict $name $(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/in \1 s/p' "$dir/sby.log" | tail -1)"
  grep -m1 "failed assertion" "$dir/sby.log" | sed 's/^.*summary: */  /' || true
  [ "$verdict" = PASS ] || failed=1
}

prove load occ_load_input load_miter occ_pkg.sv occ_load_input.sv occ_load_router.sv
prove field occ_lane_field field_miter occ_pkg.sv occ_lane_field.sv occ_lane_pair.sv

if [ $failed -ne 0 ]; then
  echo "MUTANT PROOF FAIL"
  exit 1
fi
echo "MUTANT PROOF PASS"
