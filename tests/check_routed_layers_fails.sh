#!/bin/sh
# The floorplan check must reject a routed database with a signal wire on M8
db=${1:-build/flow/results/asap7/ssf/r21/6_final.odb}
bad=$(mktemp --suffix=.odb)
openroad -python -exit tests/routed_m8_wire.py "$db" "$bad" || exit 1
output=$(openroad -python -exit flow/check_floorplan.py "$bad" 2>&1)
status=$?
rm -f "$bad"
echo "$output" | grep "^MISS"
if [ "$status" -eq 1 ] && echo "$output" | grep -q "^MISS  no signal wire above M7 .* (1 found)"; then
  echo "PASS check_floorplan.py failed on a signal wire on M8 (exit $status)"
  exit 0
fi
echo "FAIL check_floorplan.py did not reject a signal wire on M8 (exit $status)"
exit 1
