# Scan mode times scan_in against the mean clk_core arrival of that mode and captures it on
# clk_half registers as often as on clk_core ones, and the fast corner without coupling reads
# such paths up to 9 ps shorter than the flow's parasitics. Function mode, which the flow repairs,
# gave one head of a chain 3 ps of hold, and timing with coupling read -5.6 ps in scan mode. So
# that the hold repair after the tree also covers scan mode at these pins, their minimum input
# delay is taken SCAN_PORT_HOLD_PS earlier here. Setup is unchanged, and the constraints that
# sign-off reads are not touched.
set early [expr {-1.0 * $::env(SCAN_PORT_HOLD_PS)}]
if {[info exists ::port_budget_edge(clk_core,min)]} {
  set scan_edge $::port_budget_edge(clk_core,min)
} else {
  set scan_edge [at_mean_arrival clk_core]
}
set_input_delay {*}$scan_edge -min $early [get_ports {scan_in[*]}]
puts "scan port hold: scan_in minimum delay $early ps against the mean arrival"
