#!/bin/sh
# The before-and-after table must fail on a dump with one negative slack and on a missing dump
# Usage: timing_compare_fails.sh DUMP_DIR (a folder of eco/lock/timing_dump.tcl's tables)
set -u
dumps=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
test -f "$dumps/func_ss.tsv" || { echo "FAIL: no dumps in $dumps"; exit 1; }

cp "$dumps"/*.tsv "$work/"
sed -i '1s/\t[-0-9.]*\t/\t-3.5\t/' "$work/func_ss.tsv"
if python3 eco/lock/timing_compare.py "$dumps" "$work" > "$work/negative.log" 2>&1; then
  echo "FAIL: the table passed a negative slack"; exit 1
fi
grep -q '^NEGATIVE func ss setup .* -3.50 ps$' "$work/negative.log" || { echo "FAIL: the negative slack is not named"; exit 1; }

rm "$work/shift_ff.tsv"
if python3 eco/lock/timing_compare.py "$dumps" "$work" > "$work/missing.log" 2>&1; then
  echo "FAIL: the table passed a missing dump"; exit 1
fi
grep -q 'shift_ff.tsv' "$work/missing.log" || { echo "FAIL: the missing dump is not named"; exit 1; }
echo "timing_compare_fails: the table fails on a negative slack and on a missing dump, as it must"
