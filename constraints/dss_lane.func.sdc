# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half
# The top's clock gate passes every second clk_core pulse, so this pin rises with every second core edge
# and falls half a core period later. It is declared as a clock of its own, because a generated clock
# on a port has no path from its master inside the lane.
create_clock -name clk_half -period 1481.4 -waveform {0 370.35} [get_ports clk_half]
set_clock_uncertainty -setup 44 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# between ratios
set_clock_uncertainty -setup 22 -from [get_clocks clk_core] -to [get_clocks clk_half]
set_clock_uncertainty -setup 22 -from [get_clocks clk_half] -to [get_clocks clk_core]
set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_half]
set_clock_uncertainty -hold 8 -from [get_clocks clk_half] -to [get_clocks clk_core]

# arrival at the lane's pins
# The top's spines reach both pins at 190 ps at the slow corner. The early and late values add
# 5% of that for variation and half of the 30 ps that the two pins may lie apart. Paths inside
# one domain get this spread back as reconvergence credit, and crossings between the two do not.
# Ideal clocks get no such credit, so the spread is set only once the tree is built.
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

# function mode
# the shift enable is low in use, and scan_mode gates the chains' heads and tails
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# clk_core pins
# Each core-rate pin gets half the core period. The top's half covers its flop, the 120 ps skew bound
# into lanes and up to 300 um of buffered wire along the strip. At least the top's launching flop
# arrives: its clock is balanced on the lanes' mean register arrival, and its fastest clock-to-output
# is 22 ps at the fast corner with the early derate, ahead of at least the 12 um channel of wire.
set core_late [budget_edge clk_core max]
set core_early [budget_edge clk_core min]
set core_inputs [get_ports {rst_n cfg_mirror cfg_blank shot_strobe}]
set_input_delay {*}$core_late -max 370 $core_inputs
set_input_delay {*}$core_early -min 20 $core_inputs
set core_outputs [get_ports {shot_ready stat_underrun}]
set_output_delay {*}$core_late -max 370 $core_outputs
set_output_delay {*}$core_early -min 0 $core_outputs

# slot outputs
# The top's own 260 ps slot budget, 40 ps of port buffers in the band below the lane and the 120 ps
# skew bound into lanes make 420 ps. The top's port budget holds data from its mean register
# arrival on, which is the lanes' too, and the port buffer adds at least 8 ps at the fast corner.
set slot_outputs [get_ports {slot_valid slot_start slot_data[*]}]
set_output_delay {*}$core_late -max 420 $slot_outputs
set_output_delay {*}$core_early -min 8 $slot_outputs

# clk_half pins
# The lane feed and factor buses run up to 275 um along the strip before they drop into the lane, so the
# top keeps half the clk_half period and the lane's north-edge registers take the other half. The
# feed's output flops launch no earlier than the core-rate ones.
set half_late [budget_edge clk_half max]
set half_early [budget_edge clk_half min]
set half_inputs [get_ports {cov_valid cov_first cov_pass cov_skip cov_data[*] fac_valid fac_index[*] fac_data[*]}]
set_input_delay {*}$half_late -max 740 $half_inputs
set_input_delay {*}$half_early -min 20 $half_inputs
set_output_delay {*}$half_late -max 740 [get_ports cov_hold]
set_output_delay {*}$half_early -min 0 [get_ports cov_hold]

# scan pins
# In function mode they are constant behind their gates. They keep the other core-rate pins' budget
# and no credit for the top's flop, since scan mode drives them from the block's ports.
set scan_inputs [get_ports {scan_mode scan_in[*]}]
set_input_delay {*}$core_late -max 370 $scan_inputs
set_input_delay {*}$core_early -min 0 $scan_inputs
set_output_delay {*}$core_late -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$core_early -min 0 [get_ports {scan_out[*]}]
