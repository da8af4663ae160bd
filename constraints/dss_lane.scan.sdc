# clocks
# The top's clock gate is held open in this mode, so both pins carry clk_core at the tester's period.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_half -period 10000 [get_ports clk_half]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_half}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half}]

# arrival at the lane's pins
# the same spread as in function mode, for the shift paths between the two trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -early 165 [get_clocks {clk_core clk_half}]
  set_clock_latency -source -late 215 [get_clocks {clk_core clk_half}]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the slot store has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# shift mode
# scan_mode opens the chains' end gates, and scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# pins
# Every pin gets the top's 3 ns scan budget and 1 ns for the top's wiring to the lane, 4 ns in all.
# The top's flops and port buffers that drive and take the functional pins are the same in this mode,
# so those pins keep their functional minimum delays.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_n cfg_mirror cfg_blank shot_strobe}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 20 $core_inputs
set scan_inputs [get_ports {scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 4000 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set core_outputs [get_ports {shot_ready stat_underrun scan_out[*]}]
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set slot_outputs [get_ports {slot_valid slot_start slot_data[*]}]
set_output_delay {*}$core_edge -max 4000 $slot_outputs
set_output_delay {*}$core_edge -min 8 $slot_outputs
set half_edge [at_mean_arrival clk_half]
set half_inputs [get_ports {cov_valid cov_first cov_pass cov_skip cov_data[*] fac_valid fac_index[*] fac_data[*]}]
set_input_delay {*}$half_edge -max 4000 $half_inputs
set_input_delay {*}$half_edge -min 20 $half_inputs
set_output_delay {*}$half_edge -max 4000 [get_ports cov_hold]
set_output_delay {*}$half_edge -min 0 [get_ports cov_hold]
