# Scan mode times the top's data inputs with a minimum delay of 0 against the
# mean clock arrival of that mode, and the resets as data against their clocks
# (scan_mode bypasses the reset synchronizers), with a removal check at each
# synchronizer's first stage. Function mode, which the flow repairs, gives the
# same inputs their minimum delay against the function mode's mean arrival,
# 6 ps later at the slow corner, and has no hold check from the resets. So that
# the flow's hold repair also covers scan mode at the ports, the minimum input
# delays are taken SCAN_PORT_HOLD_PS earlier here, and the resets get the same
# early minimum delay in place of their hold false paths. Setup is unchanged,
# and the constraints that sign-off reads are not touched.
set early [expr {-1.0 * $::env(SCAN_PORT_HOLD_PS)}]
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$core_edge -min $early \
  [get_ports {tile_valid tile_sof tile_data[*] dens_valid dens_sof dens_sol dens_data[*] shot_strobe}]
set_input_delay {*}$ring_edge -min $early [get_ports {ring_in_valid ring_in_data[*]}]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core_edge -min $early [get_ports rst_core_n]
set_input_delay {*}$ring_edge -min $early [get_ports rst_ring_n]
puts "scan port hold: input minimum delays $early ps against the mean arrival, resets timed for removal"
