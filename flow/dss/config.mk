export DESIGN_NAME = dss
export DESIGN_NICKNAME = dss
include $(dir $(DESIGN_CONFIG))../common.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/dss.func.sdc
export LANE_VIEWS ?= $(PROJECT_DIR)/build/dss_lane/abstract
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/dss_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/dss_lane_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(LANE_VIEWS)/dss_lane.lef

# outline: four 80.244 um lanes at a 92.016 um pitch from x = 11.664 end at
# 367.956; 11.772 um more on the east makes 379.728 um, and the 2:1 die is then
# 189.81 um tall (703 rows). Over the 8.1 um slot band, the 68.58 um lanes and a
# 12 um channel that leaves a strip of 101 um for the 84 um tile SRAMs and two
# rows of line buffers
export DIE_AREA = 0 0 379.728 189.81
export CORE_AREA = 1.08 1.08 378.648 188.73

# lanes: origin and pitch are multiples of 0.432 um, so that the lane's sites
# and M4/M5 tracks fall on the top's; the pitch leaves 11.772 um channels
export LANE_X = 11.664
export LANE_Y = 8.1
export LANE_PITCH = 92.016

export FOOTPRINT_TCL = $(FLOW_DIR)/dss/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dss/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/dss/pdn.tcl
# M5 straps, which the macro placement keeps clear of the SRAM pins
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 0.3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PLACE_DENSITY = 0.65
export SCAN_CHAINS = 32 3 {clk_core} 35 1 {clk_ring}

# placement and repair (see runs/recovery.rst): timing-driven placement keeps
# none of the repair passes that it makes while the cells are still bunched
# (16,370 buffers at release 1.0), and the router's noise cures on nets into and
# over the lanes and SRAMs are off, since no limit asks for them
export GPL_KEEP_OVERFLOW = 0
export NOISE_CURES = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dss/pre_global_place.tcl
# after global placement: the scan stitch, with each lockup latch beside the
# last flop of the tree that the chain leaves, buffers on the output ports that
# a lane drives, a planned tree for scan_en (flow/fanout_tree.tcl) and
# repeaters on the long feed nets into the lanes and SRAMs (feed_repeaters.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dss/post_global_place.tcl
export SCAN_LOCKUP_SHARE = 0
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export TREE_MIN_LOADS = 1000
export TREE_FANOUT = 48
export TREE_UPPER_FANOUT = 6
export TREE_HOP = 80
export TREE_LEAF_SPAN = 100
export TREE_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
# sized at placement to 70% of the slow corner's slew and capacitance limits,
# which leaves room for routed wires over the placement's estimate
export TREE_LIMIT_SHARE = 0.7
# pieces of at most 40 um east-west: 10 fF at 0.245 fF of coupling per um of
# routed wire, the most on any net into the lanes of releases 1.1 and 2.0
export REPEATER_RUN = 40
export REPEATER_CELL = BUFx2_ASAP7_75t_R
export SRAM_REPEATER_RUN = 40

# clock tree and after: hold repair also covers scan mode's port hold
export HOLD_CONSTRAINTS_TCL = $(FLOW_DIR)/dss/scan_port_hold.tcl
export SCAN_PORT_HOLD_PS = 15
# the repair after the clock tree changes only the cells of failing paths
export FEW_CELL_REPAIR = 1

# lane clock pins: matched spines from beside each source, which reach the pins at about
# 190 ps at the slow corner once routed, as the lane's constraints take it; their runs
# along the lane row lie just inside the strip, above the channel's feed buses; the top's
# registers are delayed to lie the lanes' inner latency behind the pins, rounded down to
# 140 ps so that the top's latest registers stay within its 380 ps ceiling
export BLOCK_CLOCK_TCL = $(FLOW_DIR)/dss/lane_spines.tcl
export SPINE_CELL = BUFx24_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_R
export SPINE_CHANNEL_OFFSET = 14
export LANE_INNER_LATENCY = 140
export TOP_BALANCED_CLOCKS = clk_core clk_half clk_quarter

# routing: after global routing and its repair, the lane spines and the reset
# synchronizers' reset nets are routed alone on M5 and M6 and held as special wires,
# with VSS wires beside them, while the rest is routed (held_nets.tcl). Their runs
# keep 3 um above the lanes, since the grid's M5 straps, which the shields join, start
# 2.4 um above them. They are ordinary nets again before the fillers are placed
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dss/held_nets.tcl
export HELD_LAYERS = M5-M6
export HELD_LANE_CLEARANCE = 3
# the grid's VSS straps on M5 end 0.25 um inside the core's north edge, and a shield
# stands two M6 tracks out from its run with its via's pad beyond; runs along the
# core's north and south edges keep 1 um inside it
export HELD_EDGE_CLEARANCE = 1
# a held net from a buffer within this of all its loads gets this run (held_nets.tcl)
export HELD_MIN_RUN = 10
export HELD_ASYNC_MIN_RUN = 40
export SHIELD_NET = VSS
export SHIELD_MIN_LENGTH = 2
export PRE_FILLCELL_TCL = $(FLOW_DIR)/dss/held_nets_restore.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/dss/final_pre.tcl

# the routed lane's GDS goes into the top's
export LANE_GDS ?= $(PROJECT_DIR)/build/dss_lane/final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
