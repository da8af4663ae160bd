include = "signoff/dss.limits.toml"
design = "designs/dss_eco.json"

[vars]
layout = "final"

[files]
synth = "build/eco/synth.v"
def = "build/dss_eco/$layout.def"
gds = "build/dss_eco/final.gds"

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
lef = "build/dss_lane_eco/abstract/dss_lane.lef"
gds = "build/dss_lane_eco/final.gds"
lib = { slow = "build/dss_lane_eco/abstract/dss_lane_slow.lib", typical = "build/dss_lane_eco/abstract/dss_lane_typical.lib", fast = "build/dss_lane_eco/abstract/dss_lane_fast.lib" }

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

# targets of the top's own, beside the locked limits. Cell area stays at release 1.1's aim, 10%
# under release 1.0's 6,767.9 um2. Power at the workload is release 1.2's 113.07 mW, plus 0.09 mW
# for about 200 repeaters at 0.44 uW each (a repeater on a switching feed bit) and 0.24 mW for
# placing five blocks afresh (Release 2.0 in the plan)
[[goal]]
figure = "cell_area_um2"
max = 6090

[[goal]]
figure = "power_mw"
max = 113.4

# release 2.1: a metal-only ECO on release 2.0's routed top (Release 2.1 in the plan). The
# changed nets are routed again whole on M2 to M5, and some of them had M6 and M7 in release 2.0,
# so only the masks above M7 stay as released.
[frozen]
start = "build/dss/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_21_flop_1", "spare_32_flop_1", "spare_48_flop_1", "spare_49_flop_1"]
reason = "the four spare flops that hold RING_CUTS join clk_ring leaf nets as new sinks"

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
max = 192

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0
