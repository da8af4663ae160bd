# settings shared by the lane and the top

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# cells: LVT first, so flops, taps and clock buffers are LVT; SLVT only where synthesis needs it
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
export FUNCTIONAL_SDC = $(SDC_FILE)

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export SCAN_AVOID_END = *stage1*

# clock tree: built without timing repair, which waits for the constraints to be
# read again with the tree in place (clock_tree_post.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_FREE_INPUTS = scan_en
# The leaves aim at 50 ps of slew at the slow corner rather than the libraries' own aim, so
# that the leaf buffers come out smaller. Built to the libraries' aim, the top's tree took 266
# buffers and drew 2.73 mW at the workload; the typical corner that sign-off's 60 ps limit
# reads stays well under the aim.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 40 -max_slew 50

# repair margins, ps: hold keeps room for flat timing across the hierarchy,
# which reads 4 to 6 ps worse than a level alone
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
