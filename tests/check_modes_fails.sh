#!/bin/sh
# The mode check must reject release 1.1's shift constraints, which held scan_en at 1 on its port and so stopped
# every clock gate's rising arc: at SS and FF it must report stopped clock arcs and registers without their active
# edge. Arguments: the database and its parasitics (empty for ideal clocks).
database=$1
parasitics=$2
output=$(make --no-print-directory mode-check MODE_DB="$database" MODE_SPEF="$parasitics" MODE_NAMES=shift \
  MODE_SDC_shift=tests/modes/ssf_shift_release11.sdc MODE_OUT=build/modes/release11_shift 2>&1)
status=$?
echo "$output" | grep "^SSF MODE\|^MODE CHECK"
for corner in ss ff; do
  if ! echo "$output" | grep -q "^SSF MODE shift $corner: FAIL, [0-9]* register clock pins, [1-9][0-9]* clock arcs stopped by a constant, [1-9][0-9]* registers without their active edge"; then
    echo "FAIL the mode check did not reject release 1.1's shift constraints at $corner (exit $status)"
    exit 1
  fi
done
if [ "$status" -ne 0 ] && echo "$output" | grep -q "^MODE CHECK FAIL"; then
  echo "PASS the mode check rejected release 1.1's shift constraints at SS and FF (exit $status)"
  exit 0
fi
echo "FAIL the mode check did not fail on release 1.1's shift constraints (exit $status)"
exit 1
