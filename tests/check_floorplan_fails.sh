#!/bin/sh
# The floorplan check must reject a flow that lets signals onto M8
db=${1:-build/flow/results/asap7/ssf/base/3_place.odb}
output=$(CHECK_SETTINGS="MAX_ROUTING_LAYER=M8" openroad -python -exit flow/check_floorplan.py "$db" 2>&1)
status=$?
echo "$output" | grep "^MISS"
if [ "$status" -eq 1 ] && echo "$output" | grep -q "^MISS  MAX_ROUTING_LAYER is M8"; then
  echo "PASS check_floorplan.py failed on MAX_ROUTING_LAYER=M8 (exit $status)"
  exit 0
fi
echo "FAIL check_floorplan.py did not reject MAX_ROUTING_LAYER=M8 (exit $status)"
exit 1
