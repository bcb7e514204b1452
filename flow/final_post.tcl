# Slack at each corner from its own SPEF read; the stock report reads the extracted file once for all corners
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/6_corner_slack.rpt
file delete $report
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format end >> $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
