#!/bin/sh
# The SLVT check must reject a database whose share is over the limit given; at 5% the routed design is over
db=${1:-build/flow/results/asap7/ssf/r21/6_final.odb}
output=$(openroad -python -exit flow/check_slvt.py "$db" 5 2>&1)
status=$?
echo "$output" | grep "^MISS"
if [ "$status" -eq 1 ] && echo "$output" | grep -q "^MISS  SLVT is .* over 5.0%"; then
  echo "PASS check_slvt.py failed at a 5% limit (exit $status)"
  exit 0
fi
echo "FAIL check_slvt.py did not reject a 5% limit (exit $status)"
exit 1
