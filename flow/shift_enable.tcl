# the functional constraints hold scan_en at 0; the flow leaves it free, so that
# the shift paths between scan flops are timed and get their hold repair too
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
