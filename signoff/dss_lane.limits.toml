# dss_lane: the specification's limits for the lane partition

kind = "block"
kit = "asap7"
cells = 140000

[limits]
# the lane's share of the 3% static drop per rail; the top holds the other 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# own setup uncertainty is 0.044; paths from clk_core carry 0.022 between ratios,
# and the check takes the least of the two
[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

# scan shift, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline at RTL freeze: 80.244 x 68.58 um, at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 5504
