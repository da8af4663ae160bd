port	kind	instance	pin
ring_in_valid	net	u_control.u_ring_node.last_valid$_DFF_P_	D
last_valid_n	net	u_control.u_ring_node.last_valid$_DFF_P_	QN
at_command_n	net	u_control.u_ring_node.at_command$_SDFF_PP0_	QN
at_address_n	net	u_control.u_ring_node.at_address$_SDFF_PP0_	QN
at_data_n	net	u_control.u_ring_node.at_data$_SDFF_PP0_	QN
frame_execute_n	net	u_control.u_ring_node.frame_execute$_DFFE_PP_	QN
frame_write_n	net	u_control.u_ring_node.frame_write$_DFFE_PP_	QN
frame_address_n[0]	net	u_control.u_ring_node.frame_address\[0\]$_DFFE_PP_	QN
frame_address_n[1]	net	u_control.u_ring_node.frame_address\[1\]$_DFFE_PP_	QN
frame_address_n[2]	net	u_control.u_ring_node.frame_address\[2\]$_DFFE_PP_	QN
frame_address_n[3]	net	u_control.u_ring_node.frame_address\[3\]$_DFFE_PP_	QN
frame_address_n[4]	net	u_control.u_ring_node.frame_address\[4\]$_DFFE_PP_	QN
frame_address_n[5]	net	u_control.u_ring_node.frame_address\[5\]$_DFFE_PP_	QN
frame_address_n[6]	net	u_control.u_ring_node.frame_address\[6\]$_DFFE_PP_	QN
frame_address_n[7]	net	u_control.u_ring_node.frame_address\[7\]$_DFFE_PP_	QN
rst_ring_n	tree	u_reset_pipe.rst_ring$_DFF_P_	QN
out_next[0]	net	u_control.u_ring_node.ring_out_data\[0\]$_DFF_P_	D
out_next[1]	net	u_control.u_ring_node.ring_out_data\[1\]$_DFF_P_	D
out_next[2]	net	u_control.u_ring_node.ring_out_data\[2\]$_DFF_P_	D
out_next[3]	net	u_control.u_ring_node.ring_out_data\[3\]$_DFF_P_	D
out_next_patched[0]	load	u_control.u_ring_node.ring_out_data\[0\]$_DFF_P_	D
out_next_patched[1]	load	u_control.u_ring_node.ring_out_data\[1\]$_DFF_P_	D
out_next_patched[2]	load	u_control.u_ring_node.ring_out_data\[2\]$_DFF_P_	D
out_next_patched[3]	load	u_control.u_ring_node.ring_out_data\[3\]$_DFF_P_	D
ring_cuts_n[0]	flop	ring_cuts[0]	QN
ring_cuts_n[1]	flop	ring_cuts[1]	QN
ring_cuts_n[2]	flop	ring_cuts[2]	QN
ring_cuts_n[3]	flop	ring_cuts[3]	QN
ring_cuts_next[0]	flop	ring_cuts[0]	D
ring_cuts_next[1]	flop	ring_cuts[1]	D
ring_cuts_next[2]	flop	ring_cuts[2]	D
ring_cuts_next[3]	flop	ring_cuts[3]	D
