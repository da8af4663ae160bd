# routed timing at each corner on its own, from the extracted parasitics
source $::env(FLOW_DIR)/slack_table.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  slack_table $::env(REPORTS_DIR)/6_final_slack_$corner.txt $corner
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
