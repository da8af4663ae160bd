BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
SDC_HELPER_DIR := /opt/signoff
export FLOW_HOME

include tools/tools.mk

RTL := rtl/dss_pkg.sv $(filter-out rtl/dss_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ASAP7 views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(VTS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*))
FAST_CELL_LIBS := $(foreach vt,$(VTS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*))
TYPICAL_CELL_LIBS := $(foreach vt,$(VTS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2[12]*.lib*))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# Stages are redone by content, not by file dates. A stage's digest covers the
# files it reads, the previous stage's digest and its settings; it is stored
# beside the stage's output once the stage has passed, and the stage is run
# again whenever the digest or the output is missing or differs. The thread count is
# not a setting: the router's results don't depend on it (both levels routed at 4 and
# at 8 threads gave byte-identical final DEFs), and checks that run with fewer threads
# beside a sign-off run must not redo a stage that the sign-off is reading.
# $(call stage,level,name,inputs,settings,output,commands)
define stage
@mkdir -p $(BUILD)/$(1)/stamps
@sums=$$(sha256sum $(3)) || { echo "$(1) $(2): an input is missing"; exit 1; }; \
digest=$$( { echo "$$sums" | cut -c1-64; echo "$(strip $(4))"; } | sha256sum | cut -c1-64 ); \
stamp=$(BUILD)/$(1)/stamps/$(2); \
if [ -e $(5) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$digest" ]; then echo "$(1) $(2): unchanged"; exit 0; fi; \
rm -f $$stamp; echo "$(1) $(2): running"; start=$$(date +%s); \
( $(6) ) || exit 1; \
echo $$digest > $$stamp; echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/stamps/times
endef
stamp = $(BUILD)/$(1)/stamps/$(2)

.PHONY: all synth-lane synth-top place-lane place-top cts-lane cts-top route-lane route-top \
  abstract-lane abstract-top handoff equiv equiv-lane equiv-top pictures views ci-flow clean

all: route-lane abstract-lane route-top

# the routed database's last router violations, mended by a scripted eco that writes the
# database the final stage reads
# $(call route_eco,level,results)
route_eco = $(call stage,$(1),eco,$(call stamp,$(1),route) flow/route_eco.tcl,,$(2)/5_route_eco.odb,\
  $(call flow_script,$(1),flow/route_eco.tcl,logs/route_eco.log,ECO_INPUT=$(CURDIR)/$(2)/5_route_unfixed.odb \
    ECO_OUTPUT=$(CURDIR)/$(2)/5_route_eco.odb ECO_DRC_BEFORE=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc_unfixed.rpt \
    ECO_DRC=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt) && tail -2 $(BUILD)/$(1)/logs/route_eco.log)

# timing repair of the routed database against its own coupled extraction, setup at the slow
# corner with every coupling doubled and hold at the fast corner without coupling, in a scripted
# eco round that writes the database the final stage reads. The repair times those parasitics
# directly, so the margins cover only what its own reroute and flat timing change. Setup keeps
# 10 ps for the reroute of the changed nets, which moved a repaired lane's slack by 5 ps. Hold
# keeps 8 ps in the lane for flat timing, which reads hold inside a lane 4 to 6 ps worse than
# the lane alone, and 3 ps at the top, whose own paths read the same flat and on the abstracts
# The finishing buffers are chosen on the readings of timing with coupling itself (the lane
# alone, the top on the lanes' views, one corner a session), since for ports the repair's own
# timer credits the reference register's clock differently: it read one lane output's hold
# 44 ps better than the check.
# The top is read on the lanes' views and flat, where the port budgets can name other reference
# registers: a top build read tile_data setup 7 ps worse flat, and the repair takes the worse.
# $(call check_reading,level,round,corner,parasitics,near,view)
check_reading = (mkdir -p $(BUILD)/$(1)/coupled/readings_$(2)_$(3)$(6) && rm -f $(BUILD)/$(1)/coupled/readings_$(2)_$(3)$(6)/near.tsv && \
  MODE=func CORNER=$(3) VIEW=$(or $(6),$(if $(filter dss,$(1)),abstract,lane)) REPORT_DIR=$(CURDIR)/$(BUILD)/$(1)/coupled/readings_$(2)_$(3)$(6) \
  TIMING_LIBS='$(if $(filter slow,$(3)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(TOP_MACRO_LIBS)' NEAR_PS=$(5) ENDPOINTS= \
  TOP_NETLIST=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(2).v TOP_SPEF=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(2).$(4).spef \
  TOP_SDC=$(CURDIR)/$(dss_SDC) TOP_SPARES=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/base/spares.tsv \
  LANE_NETLIST=$(CURDIR)/$(if $(6),$(LANE)/6_final.v,$(BUILD)/$(1)/coupled/$(1)_$(2).v) \
  LANE_SPEF=$(CURDIR)/$(if $(6),$(LANE_COUPLED)/dss_lane.$(4).spef,$(BUILD)/$(1)/coupled/$(1)_$(2).$(4).spef) \
  LANE_SDC=$(CURDIR)/$(dss_lane_SDC) LANE_SPARES=$(CURDIR)/$(BUILD)/$(if $(6),dss_lane/reports/asap7/dss_lane,$(1)/reports/asap7/$(1))/base/spares.tsv \
  LANE_LIBERTY=$(CURDIR)/$(LANE_VIEWS)/dss_lane_$(3)_$(4).lib \
  sta -no_init -no_splash -threads 4 -exit scripts/endpoint_readings.tcl > $(BUILD)/$(1)/coupled/readings_$(2)_$(3)$(6).log 2>&1)

# $(call port_reference,level,round,input,side,libraries,parasitics,more environment)
port_reference = $(call flow_script,$(1),flow/port_reference.tcl,logs/port_reference_$(2)_$(4).log,REFERENCE_INPUT=$(CURDIR)/$(call results,$(1))/$(3) \
  REFERENCE_SDC=$(CURDIR)/$($(1)_SDC) REFERENCE_LIBS='$(5)' REFERENCE_SIDE=$(4) \
  REFERENCE_SPEF=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(2).$(6).spef \
  REFERENCE_OUTPUT=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(2).reference_$(4).tcl $(7))

# $(call coupled_round,level,results,hold margin,round,input,output)
coupled_round = $(call coupled_extraction,$(2)/$(5),$(BUILD)/$(1)/coupled/$(1)_$(4).spef,$(1)) && \
  python3 scripts/coupled_spef.py $(BUILD)/$(1)/coupled/$(1)_$(4).spef 2 $(BUILD)/$(1)/coupled/$(1)_$(4).doubled.spef \
    0 $(BUILD)/$(1)/coupled/$(1)_$(4).uncoupled.spef && \
  $(call port_reference,$(1),$(4),$(5),min,$(or $($(1)_COUPLED_FAST_LIBS),$($(1)_FAST_LIBS)),uncoupled,REFERENCE_NETLIST=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(4).v) && \
  $(call port_reference,$(1),$(4),$(5),max,$(or $($(1)_COUPLED_SLOW_LIBS),$($(1)_SLOW_LIBS)),doubled) && \
  cat $(BUILD)/$(1)/coupled/$(1)_$(4).reference_min.tcl $(BUILD)/$(1)/coupled/$(1)_$(4).reference_max.tcl \
    > $(BUILD)/$(1)/coupled/$(1)_$(4).reference.tcl && \
  grep -h '^port reference' $(BUILD)/$(1)/logs/port_reference_$(4)_*.log && \
  { $(call check_reading,$(1),$(4),fast,uncoupled,$(COUPLED_HOLD_NEAR)) & $(call check_reading,$(1),$(4),slow,doubled,50) & \
    $(if $(filter dss,$(1)),$(call check_reading,$(1),$(4),fast,uncoupled,$(COUPLED_HOLD_NEAR),flat) & \
    $(call check_reading,$(1),$(4),slow,doubled,50,flat) &) wait; } && \
  [ -s $(BUILD)/$(1)/coupled/readings_$(4)_fast/near.tsv ] && [ -s $(BUILD)/$(1)/coupled/readings_$(4)_slow/near.tsv ] && \
  $(if $(filter dss,$(1)),[ -s $(BUILD)/$(1)/coupled/readings_$(4)_fastflat/near.tsv ] && \
    [ -s $(BUILD)/$(1)/coupled/readings_$(4)_slowflat/near.tsv ] &&) \
  $(call flow_script,$(1),flow/coupled_repair.tcl,logs/coupled_repair_$(4).log,REPAIR_INPUT=$(CURDIR)/$(2)/$(5) \
    REPAIR_REFERENCE=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(4).reference.tcl \
    REPAIR_CHECK_HOLD='$(foreach view,_fast $(if $(filter dss,$(1)),_fastflat),$(CURDIR)/$(BUILD)/$(1)/coupled/readings_$(4)$(view)/near.tsv)' \
    REPAIR_CHECK_SETUP='$(foreach view,_slow $(if $(filter dss,$(1)),_slowflat),$(CURDIR)/$(BUILD)/$(1)/coupled/readings_$(4)$(view)/near.tsv)' REPAIR_CHECK_NEAR=50 \
    REPAIR_CHECK_HOLD_NEAR=$(COUPLED_HOLD_NEAR) REPAIR_SETUP_CELLS='$(COUPLED_SETUP_CELLS)' \
    REPAIR_OUTPUT=$(CURDIR)/$(2)/$(6) REPAIR_SDC=$(CURDIR)/$($(1)_SDC) REPAIR_SLOW_LIBS='$(or $($(1)_COUPLED_SLOW_LIBS),$($(1)_SLOW_LIBS))' REPAIR_FAST_LIBS='$(or $($(1)_COUPLED_FAST_LIBS),$($(1)_FAST_LIBS))' \
    REPAIR_SLOW_SPEF=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(4).doubled.spef \
    REPAIR_FAST_SPEF=$(CURDIR)/$(BUILD)/$(1)/coupled/$(1)_$(4).uncoupled.spef \
    REPAIR_SETUP_MARGIN=$(COUPLED_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(3) DONT_USE='$(SYNTH_DONT_USE)' HOLD_DELAY_CELLS='$($(1)_HOLD_DELAY_CELLS)' \
    REPAIR_FINISH_CELLS='$(COUPLED_FINISH_CELLS)' REPAIR_FINISH_SETUP_FLOOR=$(COUPLED_FINISH_SETUP_FLOOR) \
    REPAIR_PORT_HOLD_MARGIN=$($(1)_PORT_HOLD_MARGIN) \
    REPAIR_DRC=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc_coupled_$(4).rpt \
    REPAIR_RC=$(PLATFORM_DIR)/setRC.tcl REPAIR_LAYERS=$($(1)_LAYERS) ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS)) && \
  grep '^coupled repair' $(BUILD)/$(1)/logs/coupled_repair_$(4).log

# two rounds or more, since the first round's own reroute cost the top 18 ps of setup with the
# couplings doubled, more than the margin, and a second round on its extraction closed it
# $(call coupled_repair,level,results,hold margin)
COUPLED_SETUP_MARGIN := 10

# The top takes a third round: its second round's hold repair put a buffer on a tile_data input
# whose reroute left flat setup at -13 ps, which only a round on that round's own extraction reads.
dss_COUPLED_ROUNDS := 3

# Endpoints that the hold repair leaves short get one buffer in front, the first of these, by
# increasing delay, that meets the hold margin with setup at least 5 ps above zero. The new
# buffer's net is timed on its global route, and the floor is what the reroute of the changed
# nets moved a repaired lane's slack by.
COUPLED_FINISH_CELLS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
COUPLED_FINISH_SETUP_FLOOR := 5

# The check's hold readings cover endpoints within 30 ps, so that a cell sized up for setup is
# judged on the check's hold too. Endpoints that the check reads under the setup floor have the
# buffers on their path sized up to the first of these that reaches it.
COUPLED_HOLD_NEAR := 30
COUPLED_SETUP_CELLS := BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL

coupled_repair = $(call stage,$(1),coupled,$(call stamp,$(1),eco) flow/coupled_repair.tcl flow/port_reference.tcl scripts/endpoint_readings.tcl \
  scripts/flat_timing.tcl flow/wire_path.tcl $(COUPLED_EXTRACTION_SCRIPT) \
  scripts/coupled_spef.py $(ROUTER_HOOKS) $($(1)_SDC) $(or $($(1)_COUPLED_SLOW_LIBS),$($(1)_SLOW_LIBS)) $(or $($(1)_COUPLED_FAST_LIBS),$($(1)_FAST_LIBS)),$(COUPLED_SETUP_MARGIN) $(3) $(SYNTH_DONT_USE) $($(1)_HOLD_DELAY_CELLS) \
  $(COUPLED_FINISH_CELLS) $(COUPLED_FINISH_SETUP_FLOOR) $($(1)_PORT_HOLD_MARGIN) $(COUPLED_HOLD_NEAR) $(COUPLED_SETUP_CELLS)$(if $($(1)_COUPLED_ROUNDS), $($(1)_COUPLED_ROUNDS)),$(2)/5_route.odb,\
  mkdir -p $(BUILD)/$(1)/coupled && \
  $(call coupled_round,$(1),$(2),$(3),1,5_route_eco.odb,5_route_coupled_1.odb) && \
  $(if $(filter 3,$($(1)_COUPLED_ROUNDS)),\
    $(call coupled_round,$(1),$(2),$(3),2,5_route_coupled_1.odb,5_route_coupled_2.odb) && \
    $(call coupled_round,$(1),$(2),$(3),3,5_route_coupled_2.odb,5_route.odb),\
    $(call coupled_round,$(1),$(2),$(3),2,5_route_coupled_1.odb,5_route.odb)))

# lane
dss_lane_SDC := constraints/dss_lane.func.sdc
dss_lane_CLOCKS := clk_core clk_half
dss_lane_LAYERS := M2-M6
# the lane's output ports keep 1 ps of hold in the coupled repair, the top's ports its 3 ps
dss_lane_PORT_HOLD_MARGIN := 1
dss_PORT_HOLD_MARGIN := 3
# the lane's hold repair, after the tree and in the coupled repair, may use the delay cells
# (flow/dss_lane/config.mk)
dss_lane_HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
LANE := $(call results,dss_lane)
LANE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
LANE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LANE_FLOW := flow/common.mk flow/dss_lane/config.mk
dss_lane_SLOW_LIBS = $(SLOW_CELL_LIBS) $(LANE_MACRO_LIBS)
dss_lane_FAST_LIBS = $(FAST_CELL_LIBS) $(LANE_MACRO_LIBS)

synth-lane:
	$(call stage,dss_lane,synth,$(RTL) $(dss_lane_SDC) $(SYNTH_SCRIPT) $(LANE_MACRO_LIBS),$(SLOW_CELL_LIBS) $(SYNTH_DONT_USE),$(BUILD)/dss_lane/synth.v,\
	  $(call synthesize,dss_lane,$(dss_lane_SDC),$(LANE_MACRO_LIBS),,$(BUILD)/dss_lane/synth.v))

# floorplan and placement: the flow's settings count here, so a change to any of them redoes the layout
place-lane: synth-lane
	$(call stage,dss_lane,place,$(call stamp,dss_lane,synth) $(dss_lane_SDC) $(LANE_FLOW) \
	  $(wildcard flow/dss_lane/*.tcl) flow/sram_input_repeaters.tcl flow/scan/swap.tcl flow/scan/stitch.tcl flow/strap_clearance.tcl flow/place_repair.tcl flow/place_report.tcl flow/slack_table.tcl flow/spares.tcl flow/spare_list.tcl,\
	  ,$(LANE)/3_place.odb,\
	  mkdir -p $(LANE) && cp $(BUILD)/dss_lane/synth.v $(LANE)/1_2_yosys.v && cp $(dss_lane_SDC) $(LANE)/1_2_yosys.sdc && \
	  $(call flow,dss_lane,do-1_synth do-floorplan do-place) && \
	  $(call flow_script,dss_lane,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(LANE)/3_place.odb DEF=$(CURDIR)/$(BUILD)/dss_lane/placed.def))

cts-lane: place-lane
	$(call stage,dss_lane,cts,$(call stamp,dss_lane,place) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/shift_enable.tcl flow/spare_flops.tcl flow/spare_list.tcl \
	  $(ROUTER_HOOKS),,$(LANE)/4_cts.odb,\
	  $(call flow,dss_lane,do-cts))

# global and detailed routing, fill, the final database and GDS
route-lane: cts-lane
	$(call stage,dss_lane,route,$(call stamp,dss_lane,cts) flow/global_route_pre.tcl flow/sram_input_repeaters.tcl $(ROUTER_HOOKS),,$(LANE)/5_route_unfixed.odb,\
	  $(call flow,dss_lane,do-route) && cp $(LANE)/5_route.odb $(LANE)/5_route_unfixed.odb && \
	  cp $(BUILD)/dss_lane/reports/asap7/dss_lane/base/5_route_drc.rpt $(BUILD)/dss_lane/reports/asap7/dss_lane/base/5_route_drc_unfixed.rpt)
	$(call route_eco,dss_lane,$(LANE))
	$(call coupled_repair,dss_lane,$(LANE),8)
	$(call stage,dss_lane,final,$(call stamp,dss_lane,coupled) flow/final_pre.tcl flow/final_post.tcl scripts/gds_pins.py,,$(BUILD)/dss_lane/final.gds,\
	  $(call flow,dss_lane,do-finish do-gds) && \
	  $(call flow_script,dss_lane,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(LANE)/6_final.odb DEF=$(CURDIR)/$(BUILD)/dss_lane/final.def) && \
	  cp $(LANE)/6_final.odb $(BUILD)/dss_lane/final.odb && \
	  $(call gds_pins,$(LANE)/6_final.gds,$(BUILD)/dss_lane/final.gds))

# abstracts: the LEF, and Liberty for each corner from a session of its own
# $(call corner_view,level,corner,libraries,more environment)
corner_view = $(call flow_script,$(1),flow/abstract.tcl,logs/abstract_$(2).log,DATABASE=$(CURDIR)/$(call results,$(1))/6_final.odb \
  SPEF=$(CURDIR)/$(call results,$(1))/6_final.spef SDC=$(CURDIR)/$($(1)_SDC) CORNER_LIBS='$(3)' \
  LIBERTY=$(CURDIR)/$(BUILD)/$(1)/abstract/$(1)_$(2).lib $(4))

# Beside the three corners, two views from the lane's coupled extraction: the slow corner with
# every coupling doubled and the fast one with none. The top's coupled repair reads them, so that
# a path out of a lane is repaired on the lane's share of the same reading as flat timing's.
LANE_COUPLED := $(BUILD)/dss_lane/abstract/coupled
abstract-lane: route-lane
	$(call stage,dss_lane,abstract,$(call stamp,dss_lane,final) flow/abstract.tcl $(COUPLED_EXTRACTION_SCRIPT) scripts/coupled_spef.py,,$(BUILD)/dss_lane/abstract/dss_lane_fast_uncoupled.lib,\
	  mkdir -p $(BUILD)/dss_lane/abstract $(LANE_COUPLED) && \
	  $(call corner_view,dss_lane,slow,$(SLOW_CELL_LIBS) $(LANE_MACRO_LIBS),LEF=$(CURDIR)/$(BUILD)/dss_lane/abstract/dss_lane.lef) && \
	  $(call corner_view,dss_lane,fast,$(FAST_CELL_LIBS) $(LANE_MACRO_LIBS)) && \
	  $(call corner_view,dss_lane,typical,$(TYPICAL_CELL_LIBS) $(LANE_MACRO_LIBS)) && \
	  $(call coupled_extraction,$(LANE)/6_final.odb,$(LANE_COUPLED)/dss_lane.spef,dss_lane) && \
	  python3 scripts/coupled_spef.py $(LANE_COUPLED)/dss_lane.spef 2 $(LANE_COUPLED)/dss_lane.doubled.spef \
	    0 $(LANE_COUPLED)/dss_lane.uncoupled.spef && \
	  $(call corner_view,dss_lane,slow_doubled,$(SLOW_CELL_LIBS) $(LANE_MACRO_LIBS),SPEF=$(CURDIR)/$(LANE_COUPLED)/dss_lane.doubled.spef) && \
	  $(call corner_view,dss_lane,fast_uncoupled,$(FAST_CELL_LIBS) $(LANE_MACRO_LIBS),SPEF=$(CURDIR)/$(LANE_COUPLED)/dss_lane.uncoupled.spef))

# top, with the lanes as blocks of their abstract
dss_SDC := constraints/dss.func.sdc
dss_HOLD_DELAY_CELLS := $(dss_lane_HOLD_DELAY_CELLS)
dss_CLOCKS := clk_core clk_ring
dss_LAYERS := M2-M7
TOP := $(call results,dss)
LANE_VIEWS := $(BUILD)/dss_lane/abstract
LANE_ABSTRACT := $(foreach view,dss_lane.lef dss_lane_slow.lib dss_lane_fast.lib,$(LANE_VIEWS)/$(view))
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
TOP_MACRO_LEFS := $(foreach sram,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(sram).lef)
TOP_FLOW := flow/common.mk flow/dss/config.mk
dss_SLOW_LIBS = $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_slow.lib
dss_FAST_LIBS = $(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_fast.lib
dss_COUPLED_SLOW_LIBS = $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_slow_doubled.lib
dss_COUPLED_FAST_LIBS = $(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_fast_uncoupled.lib

synth-top: abstract-lane
	$(call stage,dss,synth,$(RTL) $(dss_SDC) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS) $(LANE_VIEWS)/dss_lane_slow.lib,$(SLOW_CELL_LIBS) $(SYNTH_DONT_USE),$(BUILD)/dss/synth.v,\
	  $(call synthesize,dss,$(dss_SDC),$(TOP_MACRO_LIBS) $(LANE_VIEWS)/dss_lane_slow.lib,dss_lane,$(BUILD)/dss/synth.v))

place-top: synth-top
	$(call stage,dss,place,$(call stamp,dss,synth) $(dss_SDC) $(TOP_FLOW) $(LANE_ABSTRACT) \
	  $(wildcard flow/dss/*.tcl) flow/sram_input_repeaters.tcl flow/wire_path.tcl flow/scan/swap.tcl flow/scan/stitch.tcl flow/strap_clearance.tcl flow/place_repair.tcl flow/place_report.tcl flow/slack_table.tcl flow/spares.tcl flow/spare_list.tcl \
	  flow/fanout_tree.tcl $(ROUTER_HOOKS),\
	  ,$(TOP)/3_place.odb,\
	  mkdir -p $(TOP) && cp $(BUILD)/dss/synth.v $(TOP)/1_2_yosys.v && cp $(dss_SDC) $(TOP)/1_2_yosys.sdc && \
	  $(call flow,dss,do-1_synth do-floorplan do-place LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS)) && \
	  $(call flow_script,dss,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(TOP)/3_place.odb DEF=$(CURDIR)/$(BUILD)/dss/placed.def))

cts-top: place-top
	$(call stage,dss,cts,$(call stamp,dss,place) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/shift_enable.tcl flow/spare_flops.tcl flow/spare_list.tcl \
	  flow/dss/scan_port_hold.tcl $(ROUTER_HOOKS),,$(TOP)/4_cts.odb,\
	  $(call flow,dss,do-cts LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS)))

route-top: cts-top
	$(call stage,dss,route,$(call stamp,dss,cts) flow/global_route_pre.tcl flow/sram_input_repeaters.tcl $(ROUTER_HOOKS),,$(TOP)/5_route_unfixed.odb,\
	  $(call flow,dss,do-route LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS)) && cp $(TOP)/5_route.odb $(TOP)/5_route_unfixed.odb && \
	  cp $(BUILD)/dss/reports/asap7/dss/base/5_route_drc.rpt $(BUILD)/dss/reports/asap7/dss/base/5_route_drc_unfixed.rpt)
	$(call route_eco,dss,$(TOP))
	$(call coupled_repair,dss,$(TOP),3)
	$(call stage,dss,final,$(call stamp,dss,coupled) $(BUILD)/dss_lane/final.gds flow/final_pre.tcl flow/final_post.tcl scripts/gds_pins.py,,$(BUILD)/dss/final.gds,\
	  $(call flow,dss,do-finish do-gds LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) LANE_GDS=$(CURDIR)/$(BUILD)/dss_lane/final.gds) && \
	  $(call flow_script,dss,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(TOP)/6_final.odb DEF=$(CURDIR)/$(BUILD)/dss/final.def) && \
	  cp $(TOP)/6_final.odb $(BUILD)/dss/final.odb && \
	  $(call gds_pins,$(TOP)/6_final.gds,$(BUILD)/dss/final.gds))

# the top's abstract for the chip, with the lanes' views of the same corner
abstract-top: route-top
	$(call stage,dss,abstract,$(call stamp,dss,final) $(call stamp,dss_lane,abstract) flow/abstract.tcl,,$(BUILD)/dss/abstract/dss_fast.lib,\
	  mkdir -p $(BUILD)/dss/abstract && \
	  $(call corner_view,dss,slow,$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_slow.lib,LEF=$(CURDIR)/$(BUILD)/dss/abstract/dss.lef FREE_TRACK_LAYER=M7) && \
	  $(call corner_view,dss,fast,$(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_fast.lib) && \
	  $(call corner_view,dss,typical,$(TYPICAL_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_typical.lib))

dss_lane_HANDOFF_LIBS = $(LANE_MACRO_LIBS)
dss_HANDOFF_LIBS = $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_slow.lib

# hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, parasitics, the
# scan chains' order, the spare cells and the constraints of both modes; beside them the clock report and the
# divider simulation, and the file list, which fails the target when any file is missing
HANDOFF := $(BUILD)/handoff
CLOCK_REPORT := $(BUILD)/timing_scripts/clock_report
handoff: abstract-lane abstract-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/results
	for level in dss_lane dss; do \
	  results=$(BUILD)/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/abstract/$$level.lef $(foreach corner,slow typical fast,$(BUILD)/$$level/abstract/$${level}_$(corner).lib) $(HANDOFF)/$$level/ && \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v && cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp $(BUILD)/$$level/reports/asap7/$$level/base/scan_chains.tsv $(HANDOFF)/$$level/$$level.scan_chains.tsv && \
	  cp $(BUILD)/$$level/reports/asap7/$$level/base/spares.tsv $(HANDOFF)/$$level/$$level.spares.tsv || exit 1; \
	done
	$(foreach level,dss_lane dss,$(foreach mode,func scan,\
	  $(call flow_script,$(level),flow/handoff_sdc.tcl,logs/handoff_$(mode).log,DATABASE=$(CURDIR)/$(call results,$(level))/6_final.odb \
	    CORNER_LIBS='$(SLOW_CELL_LIBS) $($(level)_HANDOFF_LIBS)' SDC=$(CURDIR)/constraints/$(level).$(mode).sdc \
	    RESOLVED_SDC=$(CURDIR)/$(HANDOFF)/$(level)/$(level).$(mode).sdc) &&)) true
	-THREADS=$(THREADS) CLOCK_REPORT_DIR=$(CLOCK_REPORT) scripts/clock_report.sh
	-for corner in slow fast; do \
	  cp $(CLOCK_REPORT)/$$corner/clock_report.txt $(HANDOFF)/results/clock_report_$$corner.txt; \
	  cp $(CLOCK_REPORT)/$$corner/clock_pairs.tsv $(HANDOFF)/results/clock_pairs_$$corner.tsv; done
	-scripts/divider_sim.sh rtl && cp $(BUILD)/checks/divider_sim/rtl/run.log $(HANDOFF)/results/divider_sim_rtl.log
	-scripts/divider_sim.sh netlist $(TOP_FINAL) $(LANE_FINAL) && \
	  cp $(BUILD)/checks/divider_sim/netlist_base/run.log $(HANDOFF)/results/divider_sim_netlist.log
	scripts/handoff_list.sh $(HANDOFF)

# equivalence of each level's routed netlist, scan stitched, with its RTL
dss_lane_EQUIV_LIBS := $(LANE_MACRO_LIBS)
dss_EQUIV_LIBS := $(TOP_MACRO_LIBS)

equiv: equiv-lane equiv-top

equiv-lane: route-lane
	$(call equiv,dss_lane,$(LANE)/6_final.v,)

equiv-top: route-top
	$(call equiv,dss,$(TOP)/6_final.v,dss_lane)

# pictures of the routed levels
pictures: runs/dss_lane.png runs/dss.png

runs/dss_lane.png: route-lane
	$(call picture,$(BUILD)/dss_lane/final.def,$(CELL_LEFS) $(LANE_MACRO_LEFS),$@,600)

runs/dss.png: route-top
	$(call picture,$(BUILD)/dss/final.def,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(LANE_VIEWS)/dss_lane.lef,$@,900)

# the whole flow at full size through detailed routing at both levels, then equivalence
ci-flow:
	@start=$$(date +%s); $(MAKE) --no-print-directory route-lane abstract-lane route-top && \
	$(MAKE) --no-print-directory equiv; status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"; exit $$status

# the synthesized netlists, for checks that read them
$(BUILD)/dss_lane/synth.v: synth-lane
$(BUILD)/dss/synth.v: synth-top

# views of the SRAMs for sign-off
views:
	tclsh scripts/sram_views.tcl

clean:
	rm -rf $(BUILD)/dss_lane $(BUILD)/dss

include checks.mk
