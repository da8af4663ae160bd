# release 1.2: per-lane mirror and blank, as an ECO on release 1.1's routed top

ECO := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RTL := $(addprefix $(ECO)/,$(RTL))

.PHONY: handoff-eco eco-ci signoff-function-eco signoff-layout-eco signoff-eco pictures-eco eco-faults equiv-eco eco eco-sources synth-eco eco-plan eco-edit eco-place eco-route eco-final eco-abstract

# patched copies of the RTL, the testbench and the model; the locked files stay as released
eco-sources:
	$(call stage,eco,sources,$(RTL) $(wildcard tb/*.sv tb/cells/*.v) model/dss_model.sv $(ECO_PATCHES),,$(ECO)/model/dss_model.sv,\
	  for part in rtl tb model; do \
	    rm -rf $(ECO)/$$part && cp -r $$part $(ECO)/$$part && patch -s -p1 -d $(ECO)/$$part < eco/$$part.patch || exit 1; \
	  done)

# the patched RTL, synthesized with the script and settings of the top
synth-eco: eco-sources abstract-lane
	$(call stage,eco,synth,$(ECO_RTL) $(dss_SDC) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS) $(LANE_VIEWS)/dss_lane_slow.lib,\
	  $(SLOW_CELL_LIBS) $(SYNTH_DONT_USE),$(ECO)/synth.v,\
	  $(call synthesize,dss,$(dss_SDC),$(TOP_MACRO_LIBS) $(LANE_VIEWS)/dss_lane_slow.lib,dss_lane,$(ECO)/synth.v,$(ECO_RTL)))

# the changed and new registers with their fan-in cones, from both synthesized netlists; the
# cones' cell count bounds the cells that the ECO may add
ECO_LIBS := $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(LANE_VIEWS)/dss_lane_slow.lib

eco-plan: synth-eco synth-top
	$(call stage,eco,plan,$(call stamp,eco,synth) $(call stamp,dss,synth) scripts/eco_cones.py,,$(ECO)/plan/plan.tcl,\
	  mkdir -p $(ECO)/plan && echo $(ECO_LIBS) > $(ECO)/plan/libraries.txt && python3 scripts/eco_cones.py $(BUILD)/dss/synth.v $(ECO)/synth.v $(ECO)/plan/plan.json \
	    $(ECO)/plan/summary.txt $(ECO_LIBS) > $(ECO)/logs/plan.log 2>&1 || { tail -3 $(ECO)/logs/plan.log; exit 1; }; \
	  head -9 $(ECO)/plan/summary.txt)

# the eco on release 1.1's routed top, a database after each step
ECO_RESULTS := $(ECO)/results/asap7/dss/base
ECO_REPORTS := $(CURDIR)/$(ECO)/reports/eco
ECO_CORNER_LIBS := SLOW_LIB_FILES='$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_slow.lib' \
  FAST_LIB_FILES='$(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_fast.lib' CORNERS='slow fast'
ECO_SETTINGS := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow ECO_REPORTS=$(ECO_REPORTS) \
  ECO_PLAN=$(CURDIR)/$(ECO)/plan/plan.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS)

eco-edit: eco-plan route-top
	$(call stage,eco,edit,$(call stamp,eco,plan) $(call stamp,dss,final) flow/eco/edit.tcl,,$(ECO_RESULTS)/eco_1_edit.odb,\
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) && \
	  $(call flow_script,eco,flow/eco/edit.tcl,logs/eco_edit.log,$(ECO_SETTINGS) ECO_START=$(CURDIR)/$(TOP)/6_final.odb \
	    ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/eco_1_edit.odb) && grep '^eco edit' $(ECO)/logs/eco_edit.log || \
	  { grep '^FAIL' $(ECO)/logs/eco_edit.log || tail -5 $(ECO)/logs/eco_edit.log; exit 1; })

eco-place: eco-edit
	$(call stage,eco,place,$(call stamp,eco,edit) flow/eco/place.tcl $(dss_SDC) flow/shift_enable.tcl flow/dss/scan_port_hold.tcl \
	  flow/slack_table.tcl,SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=8 SCAN_PORT_HOLD_PS=15,$(ECO_RESULTS)/eco_2_place.odb,\
	  $(call flow_script,eco,flow/eco/place.tcl,logs/eco_place.log,$(ECO_SETTINGS) $(ECO_CORNER_LIBS) \
	    FUNCTIONAL_SDC=$(CURDIR)/$(dss_SDC) FLOW_FREE_INPUTS=scan_en HOLD_CONSTRAINTS_TCL=$(CURDIR)/flow/dss/scan_port_hold.tcl \
	    SCAN_PORT_HOLD_PS=15 SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=8 \
	    ECO_CHAINS=$(CURDIR)/$(BUILD)/dss/reports/asap7/dss/base/scan_chains.tsv \
	    ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/eco_1_edit.odb ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/eco_2_place.odb \
	    ECO_SDC_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/eco_2_place.sdc) && \
	  grep '^eco place' $(ECO)/logs/eco_place.log || \
	  { grep '^FAIL' $(ECO)/logs/eco_place.log || tail -5 $(ECO)/logs/eco_place.log; exit 1; })

eco-route: eco-place
	$(call stage,eco,route,$(call stamp,eco,place) flow/eco/route.tcl flow/global_route_pre.tcl $(ROUTER_HOOKS),,$(ECO_RESULTS)/eco_3_route.odb,\
	  $(call flow_script,eco,flow/eco/route.tcl,logs/eco_route.log,$(ECO_SETTINGS) \
	    ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/eco_2_place.odb ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/eco_3_route.odb) && \
	  grep '^eco route' $(ECO)/logs/eco_route.log || \
	  { grep '^FAIL' $(ECO)/logs/eco_route.log || tail -5 $(ECO)/logs/eco_route.log; exit 1; })

# the flow's finishing steps on the eco database, which holds its fill already: final report,
# parasitics, netlist and the GDS with the lanes merged
eco-final: eco-route
	$(call stage,eco,final,$(call stamp,eco,route) $(call stamp,dss_lane,final) flow/final_pre.tcl flow/final_post.tcl scripts/gds_pins.py,,$(ECO)/final.gds,\
	  cp $(ECO_RESULTS)/eco_3_route.odb $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(ECO_RESULTS)/eco_2_place.sdc $(ECO_RESULTS)/5_route.sdc && cp $(ECO_RESULTS)/eco_2_place.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO)/synth.v $(ECO_RESULTS)/1_2_yosys.v && cp $(dss_SDC) $(ECO_RESULTS)/1_2_yosys.sdc && \
	  $(call flow,dss,do-6_final.sdc do-6_report do-gds LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) LANE_GDS=$(CURDIR)/$(BUILD)/dss_lane/final.gds,eco) && \
	  $(call flow_script,eco,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb DEF=$(CURDIR)/$(ECO)/final.def) && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO)/final.odb && \
	  $(call gds_pins,$(ECO_RESULTS)/6_final.gds,$(ECO)/final.gds))

# the eco top's abstract for the chip, with the lanes' views of the same corner
eco_view = $(call flow_script,eco,flow/abstract.tcl,logs/abstract_$(1).log,DATABASE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
  SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef SDC=$(CURDIR)/$(dss_SDC) CORNER_LIBS='$(2)' \
  LIBERTY=$(CURDIR)/$(ECO)/abstract/dss_$(1).lib $(3))

eco-abstract: eco-final abstract-lane
	$(call stage,eco,abstract,$(call stamp,eco,final) $(call stamp,dss_lane,abstract) flow/abstract.tcl,,$(ECO)/abstract/dss_fast.lib,\
	  mkdir -p $(ECO)/abstract && \
	  $(call eco_view,slow,$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_slow.lib,LEF=$(CURDIR)/$(ECO)/abstract/dss.lef FREE_TRACK_LAYER=M7) && \
	  $(call eco_view,fast,$(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_fast.lib) && \
	  $(call eco_view,typical,$(TYPICAL_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(LANE_VIEWS)/dss_lane_typical.lib))

eco: eco-abstract

# the eco netlist, scan stitched, against the patched RTL
equiv-eco: eco-final
	$(call equiv,dss,$(ECO_RESULTS)/6_final.v,dss_lane,eco,$(ECO_RTL))

eco-faults: eco-plan eco-place
	sh tests/cases/eco_faults.sh

# the eco top's picture
pictures-eco: runs/dss_eco.png

runs/dss_eco.png: eco-final
	$(call picture,$(ECO)/final.def,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(LANE_VIEWS)/dss_lane.lef,$@,900)

# the eco's whole sign-off, with the release bars under RELEASE=1
signoff-eco:
	signoff run signoff/dss_per_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# sign-off subsets of the eco, for CI
signoff-function-eco:
	signoff run signoff/dss_per_lane.toml -j 6 --only lock,design,bench,coverage,mutants

signoff-layout-eco:
	signoff run signoff/dss_per_lane.toml -j $(THREADS) --only $(LAYOUT_CHECKS),frozen

# the eco from release 1.1's layout through its netlist check, its fault cases and the subsets
eco-ci:
	scripts/ci_steps.sh eco equiv-eco eco-faults signoff-function-eco signoff-layout-eco

# release 1.2's hand-off: the lane's views and the eco top's, written from the eco database,
# with the clock report and the divider simulations on the eco netlist
HANDOFF_ECO := $(BUILD)/handoff_eco

handoff-eco: eco-abstract abstract-lane
	rm -rf $(HANDOFF_ECO) && mkdir -p $(HANDOFF_ECO)/results $(HANDOFF_ECO)/dss_lane $(HANDOFF_ECO)/dss
	cp $(BUILD)/dss_lane/final.gds $(HANDOFF_ECO)/dss_lane/dss_lane.gds && \
	  cp $(LANE_VIEWS)/dss_lane.lef $(LANE_VIEWS)/dss_lane_*.lib $(HANDOFF_ECO)/dss_lane/ && \
	  cp $(LANE)/6_final.v $(HANDOFF_ECO)/dss_lane/dss_lane.v && cp $(LANE)/6_final.spef $(HANDOFF_ECO)/dss_lane/dss_lane.spef && \
	  cp $(BUILD)/dss_lane/reports/asap7/dss_lane/base/scan_chains.tsv $(HANDOFF_ECO)/dss_lane/dss_lane.scan_chains.tsv
	cp $(ECO)/final.gds $(HANDOFF_ECO)/dss/dss.gds && cp $(ECO)/abstract/dss.lef $(ECO)/abstract/dss_*.lib $(HANDOFF_ECO)/dss/ && \
	  cp $(ECO_RESULTS)/6_final.v $(HANDOFF_ECO)/dss/dss.v && cp $(ECO_RESULTS)/6_final.spef $(HANDOFF_ECO)/dss/dss.spef && \
	  cp $(ECO)/reports/eco/scan_chains.tsv $(HANDOFF_ECO)/dss/dss.scan_chains.tsv
	$(foreach mode,func scan,\
	  $(call flow_script,dss_lane,flow/handoff_sdc.tcl,logs/handoff_eco_$(mode).log,DATABASE=$(CURDIR)/$(LANE)/6_final.odb \
	    CORNER_LIBS='$(SLOW_CELL_LIBS) $(dss_lane_HANDOFF_LIBS)' SDC=$(CURDIR)/constraints/dss_lane.$(mode).sdc \
	    RESOLVED_SDC=$(CURDIR)/$(HANDOFF_ECO)/dss_lane/dss_lane.$(mode).sdc) && \
	  $(call flow_script,eco,flow/handoff_sdc.tcl,logs/handoff_$(mode).log,DATABASE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
	    CORNER_LIBS='$(SLOW_CELL_LIBS) $(dss_HANDOFF_LIBS)' SDC=$(CURDIR)/constraints/dss.$(mode).sdc \
	    RESOLVED_SDC=$(CURDIR)/$(HANDOFF_ECO)/dss/dss.$(mode).sdc) &&) true
	-$(MAKE) --no-print-directory eco-clock-report && for corner in slow fast; do \
	  cp $(ECO_CHECKS)/clock_report/$$corner/clock_report.txt $(HANDOFF_ECO)/results/clock_report_$$corner.txt; \
	  cp $(ECO_CHECKS)/clock_report/$$corner/clock_pairs.tsv $(HANDOFF_ECO)/results/clock_pairs_$$corner.tsv; done
	-DIVIDER_SIM_DIR=$(ECO_CHECKS)/divider_sim scripts/divider_sim.sh rtl && \
	  cp $(ECO_CHECKS)/divider_sim/rtl/run.log $(HANDOFF_ECO)/results/divider_sim_rtl.log
	-$(MAKE) --no-print-directory eco-divider-sim && \
	  cp $(ECO_CHECKS)/divider_sim/netlist_base/run.log $(HANDOFF_ECO)/results/divider_sim_netlist.log
	scripts/handoff_list.sh $(HANDOFF_ECO)

# the eco's cells where they were placed, with the nets left out; selection needs the viewer
pictures-eco: runs/dss_eco_cells.png

runs/dss_eco_cells.png: eco-final
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=700 PICTURE_DEF='$(ECO)/final.def' \
	  PICTURE_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS) $(LANE_VIEWS)/dss_lane.lef' PICTURE_PNG='$(abspath $@)' \
	  $(OPENROAD) -gui -no_init -no_splash scripts/picture_eco.tcl > $(BUILD)/picture_eco.log 2>&1 && \
	  grep -q '^picture:' $(BUILD)/picture_eco.log && \
	  $(CONVERT) $@ -colors 48 -define png:exclude-chunks=date,time $@
