# dss: the specification's limits for the block top

kind = "block"
kit = "asap7"
cells = 70000

[limits]
# the top's share of the 3% static drop per rail; each lane holds the other 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

# functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# divided clocks: own setup uncertainty is 0.044 and 0.089; paths between
# ratios carry 0.022, and the check takes the least of the two
[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk_quarter"]
modes = ["func"]
period_ns = 2.963
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# functional port budgets, against the mean clock arrival at the top's registers
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["dens_*", "shot_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained shot rate: 8,192 / COLUMNS core cycles a shot, so 256 at 32 columns;
# the workload prints FIGURE shot_cycles and FIGURE columns
[[goal]]
figure = "shot_rate_product"
value = "bench_shot_cycles * bench_columns"
max = 8192

# outline at RTL freeze: 379.728 x 189.81 um, set by the four lanes in a row
# at 63% utilization, 12 um channels and the 2:1 ratio
[[goal]]
figure = "die_area_um2"
max = 72077
