# clocks
# The gates' test enable is scan_mode, which holds both gates open, so clk_core reaches every register
# of the divided domains directly and no divided clock is created.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have typical views only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# shift mode
# scan_mode holds the clock gates open and bypasses the reset synchronizers, and scan_en is high
# while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core ports
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {tile_valid tile_sof tile_data[*] dens_valid dens_sof dens_sol dens_data[*] shot_strobe}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {tile_ready dens_ready shot_ready slot_valid[*] slot_start[*] slot_data[*]}]
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# clk_ring ports
set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 3000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 3000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan ports
# Chain 35 runs through the ring domain and the others through clk_core registers.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 3000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 3000 [get_ports {scan_in[35]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_edge -max 3000 [get_ports {scan_out[35]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[35]}]

# resets
# The tester drives the resets like data, and in this mode they bypass the synchronizers and reach the
# registers' synchronous resets, so each is timed against the clock of the registers it resets.
set_input_delay {*}$core_edge -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge -max 3000 [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0 [get_ports rst_ring_n]

# ring to core
# clk_ring stays asynchronous to clk_core on the tester, so the synchronizers' first stages and the held
# configuration are bounded by one core period, with no hold check.
set core_first_stages [get_pins {u_control.u_transfer.u_cfg_request_sync.stage1*/D u_control.u_transfer.u_status_request_sync.stage1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_ring] -to $core_first_stages
set held_config [get_cells u_control.u_ring_node.held_config*]
set_max_delay 10000 -ignore_clock_latency -from $held_config -to [get_clocks clk_core]
set_false_path -hold -from $held_config -to [get_clocks clk_core]

# core to ring
# the same in the other direction, with one ring period
set ring_first_stages [get_pins {u_control.u_transfer.u_cfg_ack_sync.stage1*/D u_control.u_transfer.u_status_ack_sync.stage1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $ring_first_stages
set held_status [get_cells u_control.u_transfer.status_held*]
set_max_delay 10000 -ignore_clock_latency -from $held_status -to [get_clocks clk_ring]
set_false_path -hold -from $held_status -to [get_clocks clk_ring]
