include = "signoff/dss_lane.limits.toml"
design = "designs/dss_lane.json"

# clk_half enters on a pin of its own, but the top makes it from clk_core with a fixed phase
related_clocks = [["clk_core", "clk_half"]]

# release 2.1's lane: release 2.0's layout with a spare buffer on chain 2's scan input, metal
# only, so the synthesized netlist is release 2.0's
[files]
synth = "build/dss_lane/synth.v"
def = "build/dss_lane_eco/final.def"
gds = "build/dss_lane_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dss_lane.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dss_lane.scan.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# the top's own SRAMs, which the bench around the lane simulates
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# port budgets, derived from the top's budgets and wiring in the lane's SDC; inputs that the top's
# flops launch hold at least their clock-to-output, and the slot outputs the top's port buffer
[[timing.port]]
name = ["cov_*", "fac_*"]
modes = ["func"]
input_ns = [0.020, 0.740]
output_ns = [0.0, 0.740]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "cfg_*", "shot_*"]
modes = ["func"]
input_ns = [0.020, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
output_ns = [0.008, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cov_*", "fac_*", "rst_n", "cfg_*", "shot_*"]
modes = ["scan"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["slot_*"]
modes = ["scan"]
output_ns = [0.008, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# release 2.1: a metal-only ECO on release 2.0's routed lane (Release 2.1 in the plan). M1 is
# not frozen: the new V1 cuts stand on M1 pads inside the cells' pins.
[frozen]
start = "build/dss_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "logic"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a spare buffer on chain 2's scan input, with its wiring"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0
