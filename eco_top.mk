# release 2.1 at the top: RING_CUTS and REVISION 2 from spare cells, on release 2.0's routed top

ECO_TOP := $(BUILD)/dss_eco
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/dss/base
ECO_LANE_VIEWS ?= $(BUILD)/dss_lane_eco/abstract
ECO_LANE_GDS ?= $(BUILD)/dss_lane_eco/final.gds
TOP_BASE_STAGES := synth place cts route eco coupled final
TOP_REPORTS = $(BUILD)/dss/reports/asap7/dss/base

.PHONY: eco-base eco-base-unchanged eco-plan eco-patch-proof eco-top-edit eco-top-route eco-top-final eco-top synth-eco \
  eco-top-abstract handoff-eco handoff-eco-faults pictures-eco signoff-lane-eco signoff-top-eco signoff-function-eco \
  signoff-layout-eco eco-ci \
  equiv-eco-top eco-equiv-netlist eco-faults

# the base of both levels must be release 2.0's, byte for byte; the top's base stamps are kept so
# that a later rebuild of the top's base against another lane fails the ECO
eco-base: route-lane abstract-lane route-top
	@cd $(BUILD) && sha256sum --strict -c $(CURDIR)/eco/base_digests.txt || \
	  { echo "FAIL the rebuilt base differs from release 2.0"; exit 1; }
	@mkdir -p $(ECO)/base_stamps && for stage in $(TOP_BASE_STAGES); do \
	  cp $(BUILD)/dss/stamps/$$stage $(ECO)/base_stamps/$$stage || exit 1; done

eco-base-unchanged:
	@for stage in $(TOP_BASE_STAGES); do \
	  cmp -s $(BUILD)/dss/stamps/$$stage $(ECO)/base_stamps/$$stage || \
	    { echo "FAIL the top's base stage $$stage changed after the base check"; exit 1; }; done; \
	  echo "the top's base stages are those of the base check"

# the patch netlist against its behaviour
eco-patch-proof:
	scripts/eco_patch_proof.sh eco/ring_cuts_patch.sv eco/ring_cuts_patch.v $(ECO)/proof

# spares, clock leaves and chain places for the patch
eco-plan: eco-base eco-patch-proof
	$(call stage,eco,plan,$(call stamp,dss,final) eco/ring_cuts_patch.v eco/ring_cuts_ports.tsv eco/top_edits.txt scripts/eco_plan.py,,$(ECO)/plan/edits.txt,\
	  python3 scripts/eco_plan.py $(BUILD)/dss/final.def $(TOP_REPORTS)/spares.tsv $(TOP_REPORTS)/scan_chains.tsv \
	    eco/ring_cuts_patch.v eco/ring_cuts_ports.tsv $(ECO)/plan && cat eco/top_edits.txt >> $(ECO)/plan/edits.txt)

# the edit on release 2.0's final database, and the changed nets routed with every other net held
ECO_TOP_REPORTS := $(ECO_TOP)/reports/asap7/dss/base
ECO_TOP_LEFS = $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CURDIR)/$(ECO_LANE_VIEWS)/dss_lane.lef
ECO_TOP_LAYERS := M2-M5

eco-top-edit: eco-plan
	$(call stage,dss_eco,edit,$(call stamp,eco,plan) flow/eco/edit.tcl,,$(ECO_TOP_RESULTS)/eco_1_edit.odb,\
	  mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS) $(ECO_TOP)/logs && \
	  cp $(ECO)/plan/scan_chains.tsv $(ECO)/plan/used_spares.tsv $(ECO_TOP_REPORTS)/ && \
	  $(call eco_edit,dss_eco,$(TOP)/6_final.odb,$(ECO)/plan/edits.txt,$(TOP_REPORTS)/spares.tsv,$(ECO_TOP_RESULTS),$(ECO_TOP_REPORTS)))

# the lane's ECO views first: the route reads its LEF, and the final stage its views and GDS
eco-top-route: eco-top-edit eco-lane-abstract
	$(call stage,dss_eco,route,$(call stamp,dss_eco,edit) flow/write_def.tcl flow/eco/route.tcl flow/eco/splice.tcl \
	  flow/wire_path.tcl $(ROUTER_HOOKS) $(ECO_TOP_LEFS),$(ECO_TOP_LAYERS),$(ECO_TOP_RESULTS)/eco_2_route.odb,\
	  $(call eco_route,dss_eco,$(ECO_TOP_RESULTS),$(ECO_TOP_REPORTS),$(ECO_TOP_LEFS),$(ECO_TOP_LAYERS)))

# the flow's final report, parasitics, netlist and GDS on the routed edit, with the ECO lanes
eco-top-final: eco-top-route
	$(call stage,dss_eco,final,$(call stamp,dss_eco,route) $(ECO_LANE_GDS) $(ECO_LANE_VIEWS)/dss_lane.lef $(ECO_LANE_VIEWS)/dss_lane_slow.lib \
	  $(ECO_LANE_VIEWS)/dss_lane_fast.lib flow/final_pre.tcl flow/final_post.tcl scripts/gds_pins.py,,$(ECO_TOP)/final.gds,\
	  cp $(ECO_TOP_RESULTS)/eco_2_route.odb $(ECO_TOP_RESULTS)/6_1_fill.odb && \
	  cp $(TOP)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc && cp $(TOP)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc && \
	  cp $(TOP)/1_2_yosys.v $(ECO_TOP_RESULTS)/1_2_yosys.v && cp $(TOP)/1_2_yosys.sdc $(ECO_TOP_RESULTS)/1_2_yosys.sdc && \
	  $(call flow,dss,do-6_final.sdc do-6_report do-gds LANE_VIEWS=$(CURDIR)/$(ECO_LANE_VIEWS) LANE_GDS=$(CURDIR)/$(ECO_LANE_GDS),dss_eco) && \
	  $(call flow_script,dss_eco,flow/write_def.tcl,logs/write_def.log,DATABASE=$(CURDIR)/$(ECO_TOP_RESULTS)/6_final.odb DEF=$(CURDIR)/$(ECO_TOP)/final.def) && \
	  cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP)/final.odb && \
	  $(call gds_pins,$(ECO_TOP_RESULTS)/6_final.gds,$(ECO_TOP)/final.gds))
	@$(MAKE) --no-print-directory eco-base-unchanged

eco-top: eco-top-final

# the patched RTL, synthesized with the top's script and settings: sign-off's reference for the
# ECO netlist's equivalence, and the stages that guide the project's own
synth-eco: eco-sources eco-lane-abstract
	$(call stage,eco,synth,$(call stamp,eco,sources) $(dss_SDC) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS) $(ECO_LANE_VIEWS)/dss_lane_slow.lib,\
	  $(SLOW_CELL_LIBS) $(SYNTH_DONT_USE),$(ECO)/synth.v,\
	  $(call synthesize,dss,$(dss_SDC),$(TOP_MACRO_LIBS) $(ECO_LANE_VIEWS)/dss_lane_slow.lib,dss_lane,$(ECO)/synth.v,$(ECO_RTL)))

# The ECO netlist against the patched RTL in two proofs: the resynthesized RTL against the RTL,
# guided by its synthesis stages, then the ECO netlist against the resynthesized one gate to gate.
# In one proof the stages, which describe no spare, left the ring output register's four patched
# bits undecided and the check inconclusive after 15 minutes.
ECO_EQUIV_NETLIST ?= $(ECO_TOP_RESULTS)/6_final.v
ECO_EQUIV_FOLDER ?= equiv_netlist

equiv-eco-top: eco-top-final synth-eco
	$(call equiv,dss,$(ECO)/synth.v,dss_lane,eco,$(ECO_RTL),,equiv_rtl)
	$(MAKE) --no-print-directory eco-equiv-netlist

eco-equiv-netlist:
	$(call equiv,dss,$(ECO_EQUIV_NETLIST),dss_lane,eco,$(ECO_RTL),$(ECO)/synth.v,$(ECO_EQUIV_FOLDER))

eco-faults:
	sh tests/cases/eco_faults.sh

# sign-off subsets of the ECOs, for CI: the patched testbench with coverage and mutants beside the
# flow, then the frozen, routing and slack checks of both ECO layouts
signoff-function-eco:
	signoff run signoff/dss_eco.toml -j 6 --only lock,design,bench,coverage,mutants

signoff-layout-eco:
	signoff run signoff/dss_lane_eco.toml -j 4 --only frozen,routing,slack
	signoff run signoff/dss_eco.toml -j $(THREADS) --only frozen,routing,slack

# both ECOs on the base that CI has just built, their netlists' equivalence and fault cases, and
# the sign-off subsets; a failed step does not stop the later ones
eco-ci:
	scripts/ci_steps.sh eco-top-final eco-lane-timing equiv-eco-lane equiv-eco-top eco-faults eco-check-spares eco-spare-faults \
	  signoff-layout-eco

# the ECO top's abstract for the chip, with the ECO lanes' views of the same corner
eco_top_view = $(call flow_script,dss_eco,flow/abstract.tcl,logs/abstract_$(1).log,DATABASE=$(CURDIR)/$(ECO_TOP_RESULTS)/6_final.odb \
  SPEF=$(CURDIR)/$(ECO_TOP_RESULTS)/6_final.spef SDC=$(CURDIR)/$(dss_SDC) CORNER_LIBS='$(2)' \
  LIBERTY=$(CURDIR)/$(ECO_TOP)/abstract/dss_$(1).lib $(3))

eco-top-abstract: eco-top-final
	$(call stage,dss_eco,abstract,$(call stamp,dss_eco,final) $(call stamp,dss_lane_eco,abstract) flow/abstract.tcl,,$(ECO_TOP)/abstract/dss_fast.lib,\
	  mkdir -p $(ECO_TOP)/abstract && \
	  $(call eco_top_view,slow,$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(ECO_LANE_VIEWS)/dss_lane_slow.lib,LEF=$(CURDIR)/$(ECO_TOP)/abstract/dss.lef FREE_TRACK_LAYER=M7) && \
	  $(call eco_top_view,fast,$(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(ECO_LANE_VIEWS)/dss_lane_fast.lib) && \
	  $(call eco_top_view,typical,$(TYPICAL_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(ECO_LANE_VIEWS)/dss_lane_typical.lib))

# release 2.1's hand-off: both ECO levels' views, their used spares and changed nets, the spare
# lists of release 2.0 with the used spares marked, the clock report and the divider simulations
HANDOFF_ECO := $(BUILD)/handoff_eco
HANDOFF_ECO_EXTRA := spares_used.tsv changed_nets.tsv spares_marked.tsv

# $(call handoff_eco_level,level,gds,abstract,results,reports,base spare list)
handoff_eco_level = mkdir -p $(HANDOFF_ECO)/$(1) && cp $(2) $(HANDOFF_ECO)/$(1)/$(1).gds && \
  cp $(3)/$(1).lef $(foreach corner,slow typical fast,$(3)/$(1)_$(corner).lib) $(HANDOFF_ECO)/$(1)/ && \
  cp $(4)/6_final.v $(HANDOFF_ECO)/$(1)/$(1).v && cp $(4)/6_final.spef $(HANDOFF_ECO)/$(1)/$(1).spef && \
  cp $(5)/scan_chains.tsv $(HANDOFF_ECO)/$(1)/$(1).scan_chains.tsv && cp $(5)/spares.tsv $(HANDOFF_ECO)/$(1)/$(1).spares.tsv && \
  cp $(5)/eco_spares_used.tsv $(HANDOFF_ECO)/$(1)/$(1).spares_used.tsv && \
  cp $(5)/eco_changed_nets.tsv $(HANDOFF_ECO)/$(1)/$(1).changed_nets.tsv && \
  awk -F'\t' 'BEGIN { OFS = "\t" } FNR == NR { if (FNR > 1) used[$$1] = 1; next } \
    FNR == 1 { print $$0, "state"; next } { print $$0, ($$1 in used) ? "used" : "free" }' \
    $(5)/eco_spares_used.tsv $(6) > $(HANDOFF_ECO)/$(1)/$(1).spares_marked.tsv

handoff-eco: eco-lane-abstract eco-top-abstract
	rm -rf $(HANDOFF_ECO) && mkdir -p $(HANDOFF_ECO)/results
	$(call handoff_eco_level,dss_lane,$(LANE_ECO)/final.gds,$(LANE_ECO)/abstract,$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS),$(LANE_SPARES))
	$(call handoff_eco_level,dss,$(ECO_TOP)/final.gds,$(ECO_TOP)/abstract,$(ECO_TOP_RESULTS),$(ECO_TOP_REPORTS),$(TOP_REPORTS)/spares.tsv)
	$(foreach mode,func scan,\
	  $(call flow_script,dss_lane_eco,flow/handoff_sdc.tcl,logs/handoff_$(mode).log,DATABASE=$(CURDIR)/$(LANE_ECO_RESULTS)/6_final.odb \
	    CORNER_LIBS='$(SLOW_CELL_LIBS) $(dss_lane_HANDOFF_LIBS)' SDC=$(CURDIR)/constraints/dss_lane.$(mode).sdc \
	    RESOLVED_SDC=$(CURDIR)/$(HANDOFF_ECO)/dss_lane/dss_lane.$(mode).sdc) && \
	  $(call flow_script,dss_eco,flow/handoff_sdc.tcl,logs/handoff_$(mode).log,DATABASE=$(CURDIR)/$(ECO_TOP_RESULTS)/6_final.odb \
	    CORNER_LIBS='$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(CURDIR)/$(ECO_LANE_VIEWS)/dss_lane_slow.lib' SDC=$(CURDIR)/constraints/dss.$(mode).sdc \
	    RESOLVED_SDC=$(CURDIR)/$(HANDOFF_ECO)/dss/dss.$(mode).sdc) &&) true
	-$(MAKE) --no-print-directory eco-clock-report && for corner in slow fast; do \
	  cp $(ECO_CHECKS)/clock_report/$$corner/clock_report.txt $(HANDOFF_ECO)/results/clock_report_$$corner.txt; \
	  cp $(ECO_CHECKS)/clock_report/$$corner/clock_pairs.tsv $(HANDOFF_ECO)/results/clock_pairs_$$corner.tsv; done
	-DIVIDER_SIM_DIR=$(ECO_CHECKS)/divider_sim scripts/divider_sim.sh rtl && \
	  cp $(ECO_CHECKS)/divider_sim/rtl/run.log $(HANDOFF_ECO)/results/divider_sim_rtl.log
	-$(MAKE) --no-print-directory eco-divider-sim && \
	  cp $(ECO_CHECKS)/divider_sim/netlist_base/run.log $(HANDOFF_ECO)/results/divider_sim_netlist.log
	HANDOFF_EXTRA_VIEWS='$(HANDOFF_ECO_EXTRA)' scripts/handoff_list.sh $(HANDOFF_ECO)

handoff-eco-faults:
	HANDOFF=$(HANDOFF_ECO) HANDOFF_EXTRA_VIEWS='$(HANDOFF_ECO_EXTRA)' sh tests/cases/handoff_faults.sh

# pictures of the ECO layouts
pictures-eco: runs/dss_2_1.png

runs/dss_2_1.png: eco-top-final
	$(call picture,$(ECO_TOP)/final.def,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(ECO_LANE_VIEWS)/dss_lane.lef,$@,900)

# whole sign-off runs of the ECO configurations; RELEASE=1 applies the release bars, RECORD=1
# writes the figures to runs/signoff.csv
signoff-lane-eco:
	signoff run signoff/dss_lane_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco:
	signoff run signoff/dss_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
