# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# divided clocks
# Each gate passes one whole clk_core pulse when it opens, so the divided clocks are high for half a
# core period and rise on every second or fourth core edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_pins u_clock_divider.u_half_gate.u_icg/GCLK]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} [get_pins u_clock_divider.u_quarter_gate.u_icg/GCLK]
set_clock_uncertainty -setup 44 [get_clocks clk_half]
set_clock_uncertainty -setup 89 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks {clk_half clk_quarter}]

# between ratios
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch ne $capture} {
      set_clock_uncertainty -setup 22 -from [get_clocks $launch] -to [get_clocks $capture]
      set_clock_uncertainty -hold 8 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have typical views only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# function mode
# both test inputs are low in use, so the clock gates follow their enables, the reset synchronizers
# drive the resets and the shift enable is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets' reference register
# Timed with both corners at once, as in the flow's coupled repair, the register nearest the
# mean arrival can differ from the one that each corner names alone. That repair pins the slow
# corner's choice for the -max budgets and the fast corner's for the -min budgets in
# port_reference.
proc budget_edge {clock side} {
  if {[info exists ::port_reference($clock,$side)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock,$side)]]
  }
  set edge [at_mean_arrival $clock]
  set ::port_budget_edge($clock,$side) $edge
  return $edge
}
set core_late [budget_edge clk_core max]
set core_early [budget_edge clk_core min]

# tile port
set tile_inputs [get_ports {tile_valid tile_sof tile_data[*]}]
set_input_delay {*}$core_late -max 330 $tile_inputs
set_input_delay {*}$core_early -min 0 $tile_inputs
set_output_delay {*}$core_late -max 330 [get_ports tile_ready]
set_output_delay {*}$core_early -min 0 [get_ports tile_ready]

# density port
set density_inputs [get_ports {dens_valid dens_sof dens_sol dens_data[*]}]
set_input_delay {*}$core_late -max 300 $density_inputs
set_input_delay {*}$core_early -min 0 $density_inputs
set_output_delay {*}$core_late -max 300 [get_ports dens_ready]
set_output_delay {*}$core_early -min 0 [get_ports dens_ready]

# shot port
set_input_delay {*}$core_late -max 300 [get_ports shot_strobe]
set_input_delay {*}$core_early -min 0 [get_ports shot_strobe]
set_output_delay {*}$core_late -max 300 [get_ports shot_ready]
set_output_delay {*}$core_early -min 0 [get_ports shot_ready]

# slot port
set slot_outputs [get_ports {slot_valid[*] slot_start[*] slot_data[*]}]
set_output_delay {*}$core_late -max 260 $slot_outputs
set_output_delay {*}$core_early -min 0 $slot_outputs

# ring port
set ring_late [budget_edge clk_ring max]
set ring_early [budget_edge clk_ring min]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_late -max 2500 $ring_inputs
set_input_delay {*}$ring_early -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_late -max 2500 $ring_outputs
set_output_delay {*}$ring_early -min 0 $ring_outputs

# scan ports
# Chain 35 runs through the ring domain and the others through clk_core registers. In function mode
# scan_mode gates every chain's head and tail, so the chains are constant at the ports, which keep
# the budget of the remaining ports.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_late -max 260 $core_scan_inputs
set_input_delay {*}$core_early -min 0 $core_scan_inputs
set_output_delay {*}$core_late -max 260 $core_scan_outputs
set_output_delay {*}$core_early -min 0 $core_scan_outputs
set_input_delay {*}$ring_late -max 260 [get_ports {scan_in[35]}]
set_input_delay {*}$ring_early -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_late -max 260 [get_ports {scan_out[35]}]
set_output_delay {*}$ring_early -min 0 [get_ports {scan_out[35]}]

# lane chains
set lane_scan_inputs [lrange $core_scan_inputs 0 31]
# Chains 0 to 31 are gated inside the lanes, which the lanes' timing view cannot show: their scan
# outputs are held at 0, and nothing from those chains' inputs reaches a register.
set_case_analysis 0 [get_pins {u_lane*/scan_out[*]}]
set_false_path -from $lane_scan_inputs

# resets
# Both resets assert asynchronously and are released through two-flop synchronizers, so they are
# bounded by one period of the synchronizer's clock and have no hold or removal check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ring to core
# The commit and status requests reach clk_core through two-flop synchronizers, and the held
# configuration is loaded only on the request's synchronized rise. Both are bounded by one core
# period, with no hold check, because clk_ring is asynchronous.
set core_first_stages [get_pins {u_control.u_transfer.u_cfg_request_sync.stage1*/D u_control.u_transfer.u_status_request_sync.stage1*/D}]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_ring] -to $core_first_stages
set held_config [get_cells u_control.u_ring_node.held_config*]
set_max_delay 740.7 -ignore_clock_latency -from $held_config -to [get_clocks clk_core]
set_false_path -hold -from $held_config -to [get_clocks clk_core]

# core to ring
# The acknowledges come back through synchronizers, and the held status is sampled only after the
# synchronized acknowledge. Both are bounded by one ring period, with no hold check.
set ring_first_stages [get_pins {u_control.u_transfer.u_cfg_ack_sync.stage1*/D u_control.u_transfer.u_status_ack_sync.stage1*/D}]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $ring_first_stages
set held_status [get_cells u_control.u_transfer.status_held*]
set_max_delay 5000 -ignore_clock_latency -from $held_status -to [get_clocks clk_ring]
set_false_path -hold -from $held_status -to [get_clocks clk_ring]
