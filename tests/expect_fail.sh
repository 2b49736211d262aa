#!/bin/sh
# A project check run on a bad input must fail for the reason that the input
# was made for, and not because it crashed or could not start.
# usage: expect_fail.sh PATTERN... -- COMMAND [ARGUMENT...]
# Passes only when COMMAND exits non-zero and its output (stdout and stderr)
# has a line matching each extended regular expression PATTERN: the check's own
# verdict on the bad input. A compile error, a missing tool or file, or a crash
# prints no such verdict, so it fails here.
set -u
patterns=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns="$patterns
$1"
  shift
done
[ $# -gt 1 ] || { echo "usage: expect_fail.sh PATTERN... -- COMMAND [ARGUMENT...]"; exit 2; }
shift
[ -n "$patterns" ] || { echo "expect_fail: no pattern given"; exit 2; }
log=$(mktemp)
"$@" >"$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ]; then
  echo "expect_fail: '$*' passed on a bad input"
  rm -f "$log"; exit 1
fi
missing=0
printf '%s\n' "$patterns" | while IFS= read -r pattern; do
  [ -z "$pattern" ] && continue
  grep -Eq -- "$pattern" "$log" || { echo "expect_fail: no line matches '$pattern'"; exit 1; }
done || missing=1
rm -f "$log"
if [ $missing -ne 0 ]; then
  echo "expect_fail: '$*' failed (exit $status), but not with the verdict expected"
  exit 1
fi
echo "expect_fail: '$*' failed with the verdict expected (exit $status)"
