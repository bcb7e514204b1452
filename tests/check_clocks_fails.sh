#!/bin/sh
# The clock check must reject a tree whose skew is over the target given; no tree has 1 ps of skew
variant=${1:-r21}
results=build/flow/results/asap7/ssf/$variant
output=$(make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=build/flow \
  FLOW_VARIANT=$variant NUM_CORES=1 run RUN_SCRIPT=flow/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_fails \
  CHECK_DB=$results/6_final.odb CHECK_SPEF=$results/6_final.spef CHECK_CORNER=slow SKEW_LIMIT_PS=1 2>&1)
status=$?
echo "$output" | grep "^MISS"
if [ "$status" -ne 0 ] && echo "$output" | grep -q "^MISS  clk_fab at slow: skew .* over 1.0 ps"; then
  echo "PASS check_clocks.tcl failed at a 1 ps skew target (exit $status)"
  exit 0
fi
echo "FAIL check_clocks.tcl did not reject a 1 ps skew target (exit $status)"
exit 1
