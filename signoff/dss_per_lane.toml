include = "signoff/dss.limits.toml"
design = "designs/dss_per_lane.json"

# release 1.2: per-lane mirror and blank, an ECO on release 1.1's routed top
# (Release 1.2 in runs/); the RTL, bench and model are patched copies under build/eco
[vars]
layout = "final"

[files]
synth = "build/eco/synth.v"
def = "build/eco/$layout.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dss.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dss.scan.sdc"]

# SRAM views are build-time copies without internal and leakage power, so that power.macro_mw alone
# carries the specified SRAM power
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "dss_lane"
lef = "build/dss_lane/abstract/dss_lane.lef"
gds = "build/dss_lane/final.gds"
lib = { slow = "build/dss_lane/abstract/dss_lane_slow.lib", typical = "build/dss_lane/abstract/dss_lane_typical.lib", fast = "build/dss_lane/abstract/dss_lane_fast.lib" }

# ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_transfer.cfg_request*", "u_control.u_transfer.status_request*"]
reason = "four-phase commit and status requests from the ring domain, through two-flop synchronizers into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_transfer.cfg_ack*", "u_control.u_transfer.status_ack*"]
reason = "acknowledges of both requests from clk_core, through two-flop synchronizers into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.held_config*"]
reason = "held configuration, loaded into the core copy only on the synchronized rise of the commit request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_transfer.status_held*"]
reason = "held status, written only on a fresh status request and sampled by the ring after the synchronized acknowledge"

# lane scan inputs
# In function mode the lanes' chains are closed at their heads by scan_mode inside the lanes, which
# the lanes' timing view cannot show, so the top's constraints leave these inputs untimed.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs are held by the tester in function mode, and each lane chain's head gate is closed by scan_mode; scan mode shifts them against their own clock"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["scan"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets as data timed against each pin's own clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the constraints check holds the divided clocks' own setup uncertainty, which the sdc check takes
# together with the smaller between-ratio figure
[[fault]]
name = "half_uncertainty"
build = "cp tests/cases/dss.func.half_uncertainty.sdc constraints/dss.func.sdc"
command = "tclsh scripts/check_constraints.tcl"
says = "clk_half own setup uncertainty: 22"
needs = ["build/dss/synth.v", "build/dss_lane/synth.v"]

# release 1.1's routed top, with the cells that the eco removes and its new
# registers, which are new sinks of the clock trees
[frozen]
start = "build/dss/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional eco of release 1.2 on release 1.1's routed top: the old cones of the changed registers are removed, and the new configuration registers join the clk_ring and clk_core trees"
# written by scripts/eco_except.py
except = [
  "_36211_",
  "_36212_",
  "_36215_",
  "_36223_",
  "_36235_",
  "_36236_",
  "_36239_",
  "_36246_",
  "_36247_",
  "_36248_",
  "_36250_",
  "_36251_",
  "_36252_",
  "_36255_",
  "_36256_",
  "_36257_",
  "_36258_",
  "_36259_",
  "_36260_",
  "_36261_",
  "_36262_",
  "_36263_",
  "_36264_",
  "_36265_",
  "_36266_",
  "_36267_",
  "_36268_",
  "_36269_",
  "_36270_",
  "_36276_",
  "_36277_",
  "_36279_",
  "_36281_",
  "_36285_",
  "_36289_",
  "_36293_",
  "_36296_",
  "_36297_",
  "_36298_",
  "_37180_",
  "_37182_",
  "_37183_",
  "_37184_",
  "_37185_",
  "_37186_",
  "_37187_",
  "_37191_",
  "_37192_",
  "_37193_",
  "_37194_",
  "_37195_",
  "load_slew10361",
  "load_slew10362",
  "u_control.u_ring_node.held_config[82]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[83]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[84]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[85]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[86]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[87]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[88]$_DFFE_PP_",
  "u_control.u_ring_node.held_config[89]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[82]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[83]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[84]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[85]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[86]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[87]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[88]$_DFFE_PP_",
  "u_control.u_ring_node.live_config[89]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[82]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[83]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[84]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[85]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[86]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[87]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[88]$_DFFE_PP_",
  "u_control.u_transfer.cfg_word[89]$_DFFE_PP_",
]

# the eco's own targets (Release 1.2 in runs/): no start cell moves; at most twice
# the 195 cells of the fan-in cones that the eco copies, as scripts/eco_cones.py
# counts them in the resynthesized netlist; setup margin; release 1.1's area aim,
# and its power aim with 0.05 mW for the new registers and their logic
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 390

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 6090

[[goal]]
figure = "power_mw"
max = 113.15
