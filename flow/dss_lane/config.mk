export DESIGN_NAME = dss_lane
export DESIGN_NICKNAME = dss_lane
include $(dir $(DESIGN_CONFIG))../common.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/dss_lane.func.sdc
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# outline: synthesis gives 1,930 um2 of cells; scan adds 2,217 x 0.073 = 162 um2,
# taps about 60 um2 and the slot SRAMs 4 x 280.9 = 1,124 um2, so 63% needs a core
# of 3,276 / 0.63 = 5,200 um2. The top's 2:1 die must leave a strip of 100 um over
# the lanes, 8 um slot band and 12 um channel, so (4 w + 60) / 2 = h + 120, and
# w x h = 5,200 gives a core of 78.1 x 66.4 um on the site and row grid
export DIE_AREA = 0 0 80.244 68.58
export CORE_AREA = 1.08 1.08 79.164 67.5

export FOOTPRINT_TCL = $(FLOW_DIR)/dss_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dss_lane/macros.tcl
export PDN_TCL = $(FLOW_DIR)/dss_lane/pdn.tcl
# M5 straps, which the macro placement keeps clear of the SRAM pins
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 0.432
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PLACE_DENSITY = 0.70
# repeaters at the SRAMs' inputs on nets wider than this (flow/sram_input_repeaters.tcl)
export SRAM_REPEATER_RUN = 40
export REPEATER_CELL = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dss_lane/post_global_place.tcl
export SCAN_CHAINS = 0 8 {clk_core clk_half}
# scan_mode reaches only the chains' end gates here, so the flow times it free
export FLOW_FREE_INPUTS = scan_en scan_mode

# clock trees: clk_half clocks twenty times the registers of clk_core, so the
# clk_core tree is delayed at its pin to meet clk_half's mean latency
export CLOCK_BALANCE = clk_core clk_half
export CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_R
# the hold repair after the tree may use the delay cells, which cost less power per unit of
# delay than the buffers it otherwise stacks (flow/clock_tree_post.tcl)
# clock tree and after: hold repair also covers scan mode at the scan inputs
export HOLD_CONSTRAINTS_TCL = $(FLOW_DIR)/dss_lane/scan_port_hold.tcl
export SCAN_PORT_HOLD_PS = 15
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
