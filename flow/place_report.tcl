# slack per clock after detailed placement, at every corner
estimate_parasitics -placement

source $::env(FLOW_DIR)/slack_table.tcl
slack_table $::env(REPORTS_DIR)/3_place_slack.txt

report_tns
report_wns
report_worst_slack -min
report_design_area

# spare gates as legalised, held in place from here on
source $::env(FLOW_DIR)/spare_list.tcl
spare_list $::env(REPORTS_DIR)/spares_place.tsv $::env(REPORTS_DIR)/spares_place.tsv
