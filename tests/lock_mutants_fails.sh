#!/bin/sh
# The lock mutants check must fail on a mutant whose text is not in the RTL and on one that changes nothing seen
out=${1:-build/eco/lock/mutants_fails}
result=0

output=$(python3 eco/lock/lock_mutants.py --list tests/cases/lock_mutants_misfit.toml --out "$out/misfit" 2>&1)
status=$?
echo "$output" | grep "^unrunnable"
if [ "$status" -eq 1 ] && echo "$output" | grep -q "^unrunnable  lock_from_bit_2: does not apply"; then
  echo "PASS lock_mutants.py failed on a mutant that does not apply (exit $status)"
else
  echo "FAIL lock_mutants.py did not reject a mutant that does not apply (exit $status)"
  result=1
fi

output=$(python3 eco/lock/lock_mutants.py --list tests/cases/lock_mutants_survivor.toml --out "$out/survivor" 2>&1)
status=$?
echo "$output" | grep "^caught\|^survived\|^unrunnable"
if [ "$status" -eq 1 ] && echo "$output" | grep -q "^survived: lock_gate_operands_swapped$" \
  && echo "$output" | grep -q "^caught  *lock_stuck_0 "; then
  echo "PASS lock_mutants.py failed on a mutant that changes nothing seen, and named it (exit $status)"
else
  echo "FAIL lock_mutants.py did not name the mutant that changes nothing seen as a survivor (exit $status)"
  result=1
fi
exit $result
