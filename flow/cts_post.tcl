# Macros onto the register tree, then the SDC again and timing repair at both corners

# Macro clocks
set block [ord::get_db_block]
foreach entry $::ssf_macro_clocks {
  lassign $entry macro_name old_net neighbour_name
  set macro [$block findInst $macro_name]
  set leaf [[[$block findInst $neighbour_name] findITerm CLK] getNet]
  [$macro findITerm clk] connect $leaf
  puts "SSF macro clock: $macro_name on [$leaf getName]"
}

# Constraints with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(SSF_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at the slow and fast corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew
