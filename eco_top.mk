# release 2.1 at the top: RING_CUTS and REVISION 2 from spare cells, on release 2.0's routed top

ECO_TOP := $(BUILD)/dss_eco
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/dss/base
ECO_LANE_VIEWS ?= $(BUILD)/dss_lane_eco/abstract
ECO_LANE_GDS ?= $(BUILD)/dss_lane_eco/final.gds
TOP_BASE_STAGES := synth place cts route eco coupled final
TOP_REPORTS = $(BUILD)/dss/reports/asap7/dss/base

.PHONY: eco-base eco-base-unchanged eco-plan eco-patch-proof eco-top-edit eco-top-route eco-top-final eco-top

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

eco-top-route: eco-top-edit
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
synth-eco: eco-sources
	$(call stage,eco,synth,$(call stamp,eco,sources) $(dss_SDC) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS) $(ECO_LANE_VIEWS)/dss_lane_slow.lib,\
	  $(SLOW_CELL_LIBS) $(SYNTH_DONT_USE),$(ECO)/synth.v,\
	  $(call synthesize,dss,$(dss_SDC),$(TOP_MACRO_LIBS) $(ECO_LANE_VIEWS)/dss_lane_slow.lib,dss_lane,$(ECO)/synth.v,$(ECO_RTL)))

# The ECO netlist against the patched RTL in two proofs: the resynthesized RTL against the RTL,
# guided by its synthesis stages, then the ECO netlist against the resynthesized one gate to gate.
# In one proof the stages, which describe no spare, left the ring output register's four patched
# bits undecided and the check inconclusive after 15 minutes.
equiv-eco-top: eco-top-final synth-eco
	$(call equiv,dss,$(ECO)/synth.v,dss_lane,eco,$(ECO_RTL),,equiv_rtl)
	$(call equiv,dss,$(ECO_TOP_RESULTS)/6_final.v,dss_lane,eco,$(ECO_RTL),$(ECO)/synth.v,equiv_netlist)
