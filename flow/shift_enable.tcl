# the functional constraints hold the test inputs constant; the flow frees those
# in FLOW_FREE_INPUTS, so that the scan paths that they gate are timed and get
# their hold repair too. The inputs themselves are static, so no path starts at them
foreach name $::env(FLOW_FREE_INPUTS) {
  unset_case_analysis [get_ports $name]
  set_false_path -from [get_ports $name]
}
