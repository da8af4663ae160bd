# release 2.1: a metal-only ECO on release 2.0's routed lane and top

ECO := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RTL := $(addprefix $(ECO)/,$(RTL))

.PHONY: eco-sources bench-eco

# patched copies of the RTL, the testbench and the model; rtl/, tb/ and model/ stay as released
eco-sources:
	$(call stage,eco,sources,$(RTL) $(wildcard tb/*.sv tb/cells/*.v) model/dss_model.sv $(ECO_PATCHES),,$(ECO)/model/dss_model.sv,\
	  for part in rtl tb model; do \
	    rm -rf $(ECO)/$$part && cp -r $$part $(ECO)/$$part && \
	    { [ ! -s eco/$$part.patch ] || patch -s -p1 -d $(ECO)/$$part < eco/$$part.patch; } || exit 1; \
	  done)

# the patched testbench on the patched RTL, for quick runs; sign-off runs the same bench itself
ECO_BENCH_DIR := $(BUILD)/bench_eco
ECO_BENCH_TESTS = $(BENCH_TESTS) $(ECO_BENCH_EXTRA)
ECO_BENCH_EXTRA :=

bench-eco: eco-sources
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module dss_tb -Mdir $(ECO_BENCH_DIR)/obj -o dss_tb \
	  $(ECO_RTL) $(wildcard macros/*.v) $(ECO)/tb/cells/icg_model.v $(ECO)/model/dss_model.sv $(ECO)/tb/dss_tb.sv \
	  > $(ECO_BENCH_DIR).build.log 2>&1 || (tail -20 $(ECO_BENCH_DIR).build.log; exit 1)
	@fail=0; for test in $(ECO_BENCH_TESTS); do \
	  $(ECO_BENCH_DIR)/obj/dss_tb +test=$$test +period_ns=$(CLK_CORE_NS) > $(ECO_BENCH_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$test.log | tail -1); echo "$$test: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; done; exit $$fail

# Metal-only edits and their routing, for either level. Pins change nets as an edit list says,
# on a copy of the level's final database, and the changed nets are routed in a scratch session
# while every other net stands as special wires, then spliced into the edited database.
# $(call eco_edit,folder,start database,edit list,spare list,results,reports)
eco_edit = $(call flow_script,$(1),flow/eco/edit.tcl,logs/eco_edit.log,EDIT_START=$(CURDIR)/$(2) EDIT_LIST=$(CURDIR)/$(3) \
    EDIT_SPARES=$(CURDIR)/$(4) EDIT_OUTPUT=$(CURDIR)/$(5)/eco_1_edit.odb EDIT_USED_SPARES=$(CURDIR)/$(6)/eco_spares_used.tsv \
    EDIT_CHANGED_NETS=$(CURDIR)/$(6)/eco_changed_nets.tsv EDIT_REMAINING_SPARES=$(CURDIR)/$(6)/spares.tsv) && \
  grep '^eco edit' $(BUILD)/$(1)/logs/eco_edit.log || { tail -3 $(BUILD)/$(1)/logs/eco_edit.log; exit 1; }

# $(call eco_route,folder,results,reports,lefs,layers)
eco_route = $(call flow_script,$(1),flow/write_def.tcl,logs/eco_write_def.log,DATABASE=$(CURDIR)/$(2)/eco_1_edit.odb \
    DEF=$(CURDIR)/$(2)/eco_1_edit.def) && \
  $(call flow_script,$(1),flow/eco/route.tcl,logs/eco_route.log,ROUTE_LEFS='$(4)' ROUTE_DEF=$(CURDIR)/$(2)/eco_1_edit.def \
    ROUTE_NETS=$(CURDIR)/$(3)/eco_changed_nets.tsv ROUTE_LAYERS=$(5) ROUTE_WIRES=$(CURDIR)/$(3)/eco_wires.tcl \
    ROUTE_DRC=$(CURDIR)/$(3)/eco_route_drc.rpt ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS) FLOW_DIR=$(CURDIR)/flow) && \
  grep '^eco route' $(BUILD)/$(1)/logs/eco_route.log || { tail -3 $(BUILD)/$(1)/logs/eco_route.log; exit 1; }; \
  $(call flow_script,$(1),flow/eco/splice.tcl,logs/eco_splice.log,SPLICE_INPUT=$(CURDIR)/$(2)/eco_1_edit.odb \
    SPLICE_NETS=$(CURDIR)/$(3)/eco_changed_nets.tsv SPLICE_WIRES=$(CURDIR)/$(3)/eco_wires.tcl \
    SPLICE_DRC=$(CURDIR)/$(3)/eco_splice_drc.rpt SPLICE_OUTPUT=$(CURDIR)/$(2)/eco_2_route.odb FLOW_DIR=$(CURDIR)/flow) && \
  grep '^eco splice' $(BUILD)/$(1)/logs/eco_splice.log || { tail -3 $(BUILD)/$(1)/logs/eco_splice.log; exit 1; }

# release 2.1 in the lane: a spare buffer on chain 2's scan input, in a build folder of its own
# so that release 2.0's lane views stay the inputs of the top's base
LANE_ECO := $(BUILD)/dss_lane_eco
LANE_ECO_RESULTS := $(LANE_ECO)/results/asap7/dss_lane/base
LANE_ECO_REPORTS := $(LANE_ECO)/reports/asap7/dss_lane/base
LANE_ECO_EDITS := flow/eco/dss_lane.edits
LANE_SPARES := $(BUILD)/dss_lane/reports/asap7/dss_lane/base/spares.tsv
# the changed nets keep to M2 to M4, so that every mask from V4 up stays as released
LANE_ECO_LAYERS := M2-M4

.PHONY: eco-lane eco-lane-edit eco-lane-route eco-lane-final eco-lane-abstract eco-lane-timing

eco-lane-edit: route-lane
	$(call stage,dss_lane_eco,edit,$(call stamp,dss_lane,final) flow/eco/edit.tcl $(LANE_ECO_EDITS),,$(LANE_ECO_RESULTS)/eco_1_edit.odb,\
	  mkdir -p $(LANE_ECO_RESULTS) $(LANE_ECO_REPORTS) $(LANE_ECO)/logs && \
	  cp $(BUILD)/dss_lane/reports/asap7/dss_lane/base/scan_chains.tsv $(LANE_ECO_REPORTS)/scan_chains.tsv && \
	  $(call eco_edit,dss_lane_eco,$(LANE)/6_final.odb,$(LANE_ECO_EDITS),$(LANE_SPARES),$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS)))

eco-lane-route: eco-lane-edit
	$(call stage,dss_lane_eco,route,$(call stamp,dss_lane_eco,edit) flow/write_def.tcl flow/eco/route.tcl flow/eco/splice.tcl \
	  flow/wire_path.tcl $(ROUTER_HOOKS) $(CELL_LEFS) $(LANE_MACRO_LEFS),$(LANE_ECO_LAYERS),$(LANE_ECO_RESULTS)/eco_2_route.odb,\
	  $(call eco_route,dss_lane_eco,$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS),$(CELL_LEFS) $(LANE_MACRO_LEFS),$(LANE_ECO_LAYERS)))

# the flow's finishing steps on the spliced database, which holds its fill already: final
# report, parasitics, netlist and GDS; then the DEF against release 2.0's
eco-lane-final: eco-lane-route
	$(call stage,dss_lane_eco,final,$(call stamp,dss_lane_eco,route) flow/final_pre.tcl flow/final_post.tcl scripts/gds_pins.py \
	  scripts/eco_def_compare.py,,$(LANE_ECO)/final.gds,\
	  cp $(LANE_ECO_RESULTS)/eco_2_route.odb $(LANE_ECO_RESULTS)/6_1_fill.odb && \
	  cp $(LANE)/5_route.sdc $(LANE)/6_1_fill.sdc $(LANE)/1_2_yosys.v $(LANE)/1_2_yosys.sdc $(LANE_ECO_RESULTS)/ && \
	  $(call flow,dss_lane,do-6_final.sdc do-6_report do-gds,dss_lane_eco) > $(LANE_ECO)/logs/final.log 2>&1 || \
	    { tail -20 $(LANE_ECO)/logs/final.log; exit 1; }; \
	  $(call flow_script,dss_lane_eco,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(LANE_ECO_RESULTS)/6_final.odb \
	    DEF=$(CURDIR)/$(LANE_ECO)/final.def) && \
	  cp $(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO)/final.odb && \
	  $(call gds_pins,$(LANE_ECO_RESULTS)/6_final.gds,$(LANE_ECO)/final.gds) && \
	  python3 scripts/eco_def_compare.py $(BUILD)/dss_lane/final.def $(LANE_ECO)/final.def $(LANE_ECO_REPORTS)/eco_changed_nets.tsv \
	    > $(LANE_ECO_REPORTS)/eco_def_compare.txt; status=$$?; grep -v '^  ' $(LANE_ECO_REPORTS)/eco_def_compare.txt; exit $$status)

# the lane's views from the ECO database, as abstract-lane writes release 2.0's; the LEF must
# equal release 2.0's, since the top's floorplan and routing stand on it
# $(call lane_eco_view,corner,libraries,more environment)
lane_eco_view = $(call flow_script,dss_lane_eco,flow/abstract.tcl,logs/abstract_$(1).log,DATABASE=$(CURDIR)/$(LANE_ECO_RESULTS)/6_final.odb \
  SPEF=$(CURDIR)/$(LANE_ECO_RESULTS)/6_final.spef SDC=$(CURDIR)/$(dss_lane_SDC) CORNER_LIBS='$(2)' \
  LIBERTY=$(CURDIR)/$(LANE_ECO)/abstract/dss_lane_$(1).lib $(3))
LANE_ECO_COUPLED := $(LANE_ECO)/abstract/coupled

eco-lane-abstract: eco-lane-final
	$(call stage,dss_lane_eco,abstract,$(call stamp,dss_lane_eco,final) $(call stamp,dss_lane,abstract) flow/abstract.tcl \
	  $(COUPLED_EXTRACTION_SCRIPT) scripts/coupled_spef.py,,$(LANE_ECO)/abstract/dss_lane_fast_uncoupled.lib,\
	  mkdir -p $(LANE_ECO)/abstract $(LANE_ECO_COUPLED) && \
	  $(call lane_eco_view,slow,$(SLOW_CELL_LIBS) $(LANE_MACRO_LIBS),LEF=$(CURDIR)/$(LANE_ECO)/abstract/dss_lane.lef) && \
	  { cmp $(BUILD)/dss_lane/abstract/dss_lane.lef $(LANE_ECO)/abstract/dss_lane.lef || \
	    { diff $(BUILD)/dss_lane/abstract/dss_lane.lef $(LANE_ECO)/abstract/dss_lane.lef | head -20; \
	      echo "FAIL the ECO's lane LEF differs from release 2.0's"; exit 1; }; } && \
	  echo "dss_lane_eco abstract: the LEF equals release 2.0's" && \
	  $(call lane_eco_view,fast,$(FAST_CELL_LIBS) $(LANE_MACRO_LIBS)) && \
	  $(call lane_eco_view,typical,$(TYPICAL_CELL_LIBS) $(LANE_MACRO_LIBS)) && \
	  $(call coupled_extraction,$(LANE_ECO_RESULTS)/6_final.odb,$(LANE_ECO_COUPLED)/dss_lane.spef,dss_lane_eco) && \
	  python3 scripts/coupled_spef.py $(LANE_ECO_COUPLED)/dss_lane.spef 2 $(LANE_ECO_COUPLED)/dss_lane.doubled.spef \
	    0 $(LANE_ECO_COUPLED)/dss_lane.uncoupled.spef && \
	  $(call lane_eco_view,slow_doubled,$(SLOW_CELL_LIBS) $(LANE_MACRO_LIBS),SPEF=$(CURDIR)/$(LANE_ECO_COUPLED)/dss_lane.doubled.spef) && \
	  $(call lane_eco_view,fast_uncoupled,$(FAST_CELL_LIBS) $(LANE_MACRO_LIBS),SPEF=$(CURDIR)/$(LANE_ECO_COUPLED)/dss_lane.uncoupled.spef))

eco-lane: eco-lane-abstract

# the ECO lane alone in both modes: the flow's parasitics at both corners, and the coupled
# extraction with every coupling doubled (slow) and none (fast)
eco-lane-timing: eco-lane-abstract
	THREADS=2 LANE_TIMING_DIR=$(BUILD)/checks/lane_eco_timing \
	  scripts/lane_timing.sh $(LANE_ECO_RESULTS) $(LANE_ECO_COUPLED) $(LANE_ECO_REPORTS)/spares.tsv

# the ECO lane's netlist against the RTL in two proofs, as at the top: release 2.0's synthesized
# lane against the RTL, then the ECO netlist against it gate to gate
equiv-eco-lane: eco-lane-final
	$(call equiv,dss_lane,$(BUILD)/dss_lane/synth.v,,dss_lane,,,equiv_rtl_eco)
	$(call equiv,dss_lane,$(LANE_ECO_RESULTS)/6_final.v,,dss_lane_eco,,$(BUILD)/dss_lane/synth.v,equiv_netlist)
