# release 2.1: the project's own checks on the ECO layouts of both levels, each in a folder of
# its own under build/checks/eco; the used spares are read from the ECO's lists, so that they
# are checked as chain flops, clock sinks and connected cells

ECO_CHECKS := $(BUILD)/checks/eco
ECO_TOP_NETLIST = $(ECO_TOP_RESULTS)/6_final.v
ECO_TOP_SPEF = $(ECO_TOP_RESULTS)/6_final.spef
ECO_LANE_NETLIST = $(LANE_ECO_RESULTS)/6_final.v
ECO_LANE_SPEF = $(LANE_ECO_RESULTS)/6_final.spef
ECO_TOP_CHAINS = $(ECO_TOP_REPORTS)/scan_chains.tsv
ECO_LANE_CHAINS = $(LANE_ECO_REPORTS)/scan_chains.tsv
ECO_TOP_SPARES = $(ECO_TOP_REPORTS)/spares.tsv
ECO_LANE_SPARES = $(LANE_ECO_REPORTS)/spares.tsv
ECO_TOP_USED = $(ECO_TOP_REPORTS)/eco_spares_used.tsv
ECO_LANE_USED = $(LANE_ECO_REPORTS)/eco_spares_used.tsv
ECO_TESTBENCH = $(ECO)/tb
BASE_TOP_SPARES = $(TOP_REPORTS)/spares.tsv
BASE_LANE_SPARES = $(BUILD)/dss_lane/reports/asap7/dss_lane/base/spares.tsv

# the first used flop of the top, for the fault cases
eco_used_flop = $$(awk -F'\t' 'NR > 1 && $$2 == "flop" { print $$1; exit }' $(ECO_TOP_USED))

# the timing scripts run two sessions side by side, each on half the threads
ECO_HALF_THREADS = $(if $(filter 1,$(THREADS)),1,$(shell expr $(THREADS) / 2))

# views of both ECO levels for the scan, timing and clock scripts
eco_views = TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_SPEF=$(ECO_TOP_SPEF) LANE_NETLIST=$(ECO_LANE_NETLIST) \
  LANE_SPEF=$(ECO_LANE_SPEF) LANE_VIEWS=$(ECO_LANE_VIEWS) TOP_SPARES=$(ECO_TOP_SPARES) LANE_SPARES=$(ECO_LANE_SPARES)
eco_scan = SCAN_SIM_DIR=$(ECO_CHECKS)/scan_sim TESTBENCH_DIR=$(ECO_TESTBENCH) LANE_CHAINS=$(ECO_LANE_CHAINS) \
  TOP_CHAINS=$(ECO_TOP_CHAINS) LANE_SPARES=$(ECO_LANE_SPARES) TOP_SPARES=$(ECO_TOP_SPARES)

.PHONY: eco-checks eco-scan-sim eco-scan-sim-faults eco-check-chain-order eco-chain-order-faults eco-clock-report \
  eco-flat-timing eco-clock-faults eco-reset-sim eco-divider-sim eco-check-floorplan eco-check-constraints \
  eco-check-spares eco-spare-faults eco-coupling-check eco-coupled-timing eco-stage-figures eco-power-breakdown

# scan shift through every chain of the ECO lane alone and of the ECO top with four ECO lanes
eco-scan-sim:
	@status=0; \
	$(eco_scan) scripts/scan_sim.sh lane $(ECO_LANE_NETLIST) || status=1; \
	$(eco_scan) scripts/scan_sim.sh top $(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST) || status=1; \
	exit $$status

# broken chains on the ECO top, and a chain report that leaves out a used flop of chain 35
eco-scan-sim-faults:
	$(eco_scan) TOP_NETLIST=$(ECO_TOP_NETLIST) LANE_NETLIST=$(ECO_LANE_NETLIST) MISSING_FLOP="$(eco_used_flop)" \
	  sh tests/cases/scan_faults.sh top chains

# each ECO level's chain report against the chains that its netlist wires, with the ECO's
# spare lists, which name no chained flop
eco-check-chain-order:
	@mkdir -p $(ECO_CHECKS)/chain_order; status=0; \
	python3 scripts/check_chain_order.py $(ECO_LANE_NETLIST) $(ECO_LANE_CHAINS) $(ECO_LANE_SPARES) \
	  > $(ECO_CHECKS)/chain_order/dss_lane.log 2>&1 || status=1; \
	python3 scripts/check_chain_order.py $(ECO_TOP_NETLIST) $(ECO_TOP_CHAINS) $(ECO_TOP_SPARES) \
	  > $(ECO_CHECKS)/chain_order/dss.log 2>&1 || status=1; \
	cat $(ECO_CHECKS)/chain_order/dss_lane.log $(ECO_CHECKS)/chain_order/dss.log; exit $$status

# a used flop swapped with its successor in the ECO's chain report, and release 2.0's spare
# list, which still names the used flops
eco-chain-order-faults:
	CHAIN_ORDER_FAULTS_DIR=$(ECO_CHECKS)/chain_order_faults CHAIN_NETLIST=$(ECO_TOP_NETLIST) CHAIN_REPORT=$(ECO_TOP_CHAINS) \
	  CHAIN_SPARES=$(ECO_TOP_SPARES) SWAP_FLOP=$(eco_used_flop) STALE_SPARES=$(BASE_TOP_SPARES) sh tests/cases/chain_order_faults.sh

# skew, insertion delay and lane pins on the ECO top with the ECO lanes; the used flops are
# listed one by one against the top's bound
eco-clock-report:
	@mkdir -p $(ECO_CHECKS)/clock_report
	@awk -F'\t' 'NR > 1 && $$2 == "flop" { print $$1 }' $(ECO_TOP_USED) > $(ECO_CHECKS)/clock_report/used_flops.txt
	THREADS=$(ECO_HALF_THREADS) CLOCK_REPORT_DIR=$(ECO_CHECKS)/clock_report \
	  CLOCK_LISTED_FLOPS=$(ECO_CHECKS)/clock_report/used_flops.txt $(eco_views) scripts/clock_report.sh

eco-flat-timing:
	THREADS=$(ECO_HALF_THREADS) JOBS=2 FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing $(eco_views) scripts/flat_timing.sh

# a used flop with its clock left on its tie-low net must fail flat timing and the clock report,
# and so must release 2.0's spare list on the ECO layout
eco-clock-faults:
	THREADS=$(THREADS) ECO_CLOCK_FAULTS_DIR=$(ECO_CHECKS)/clock_faults USED_SPARES=$(ECO_TOP_USED) \
	  STALE_TOP_SPARES=$(BASE_TOP_SPARES) $(eco_views) sh tests/cases/eco_clock_faults.sh

# four-state reset and divider alignment on the ECO netlists, with the patched benches
eco-reset-sim:
	RESET_SIM_DIR=$(ECO_CHECKS)/reset_sim TESTBENCH_DIR=$(ECO_TESTBENCH) \
	  tools/reset_sim.sh netlist $(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST)

eco-divider-sim:
	DIVIDER_SIM_DIR=$(ECO_CHECKS)/divider_sim TESTBENCH_DIR=$(ECO_TESTBENCH) \
	  scripts/divider_sim.sh netlist $(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST)

# floorplan and scan targets on the final ECO DEFs, with the ECO's spare lists
eco-check-floorplan:
	@status=0; \
	FLOORPLAN_CHECK_DIR=$(ECO_CHECKS)/floorplan_dss_lane CHECK_SPARES=$(ECO_LANE_SPARES) \
	  scripts/check_floorplan.sh dss_lane $(LANE_ECO)/final.def || status=1; \
	FLOORPLAN_CHECK_DIR=$(ECO_CHECKS)/floorplan_dss CHECK_SPARES=$(ECO_TOP_SPARES) LANE_VIEWS=$(CURDIR)/$(ECO_LANE_VIEWS) \
	  scripts/check_floorplan.sh dss $(ECO_TOP)/final.def || status=1; \
	exit $$status

# the top's constraints of both modes on the patched RTL's synthesized netlist
eco-check-constraints:
	tclsh scripts/check_constraints.tcl -netlist dss $(ECO)/synth.v -work $(ECO_CHECKS)/constraints \
	  $(wildcard constraints/dss.*.sdc)

# every spare of release 2.0's lists on the final ECO databases: intact, but for the used
# spares, which must be connected as the ECO's used lists and edit lists give
# $(call eco_spares,results,release 2.0's list,used list,the ECO's list,edit list)
eco_spares = SPARES_RESULTS=$(1) SPARES_STAGES=6_final SPARES_LIST=$(2) SPARES_USED=$(3) SPARES_REMAINING=$(4) \
  SPARES_EDITS=$(5) BUILD=$(BUILD) ROUTER=$(LAYPNR)
ECO_LANE_SPARE_CHECK = $(call eco_spares,$(LANE_ECO_RESULTS),$(BASE_LANE_SPARES),$(ECO_LANE_USED),$(ECO_LANE_SPARES),$(LANE_ECO_EDITS))
ECO_TOP_SPARE_CHECK = $(call eco_spares,$(ECO_TOP_RESULTS),$(BASE_TOP_SPARES),$(ECO_TOP_USED),$(ECO_TOP_SPARES),$(ECO)/plan/edits.txt)

eco-check-spares:
	@status=0; \
	$(ECO_LANE_SPARE_CHECK) THREADS=$(THREADS) scripts/check_spares.sh dss_lane $(ECO_CHECKS)/spares || status=1; \
	$(ECO_TOP_SPARE_CHECK) THREADS=$(THREADS) scripts/check_spares.sh dss $(ECO_CHECKS)/spares || status=1; \
	exit $$status

eco-spare-faults:
	ECO_SPARE_FAULTS_DIR=$(ECO_CHECKS)/spare_faults ECO_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb ECO_DEF=$(ECO_TOP)/final.def \
	  SPARE_LIST=$(BASE_TOP_SPARES) USED_SPARES=$(ECO_TOP_USED) ECO_SPARES=$(ECO_TOP_SPARES) SPARE_EDITS=$(ECO)/plan/edits.txt \
	  SPARES_LEFS='$(ECO_TOP_LEFS)' \
	  ROUTER=$(LAYPNR) THREADS=$(THREADS) sh tests/cases/eco_spare_faults.sh

# the coupling screen and timing with coupling on the ECO databases and the ECO lane's views
eco-coupling-check:
	@$(MAKE) --no-print-directory coupling-check COUPLING_LANE_DATABASE=$(LANE_ECO_RESULTS)/6_final.odb \
	  COUPLING_TOP_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb COUPLING_TOP_VIEWS=$(ECO_LANE_VIEWS) \
	  COUPLING_CHECK_DIR=$(ECO_CHECKS)/coupling_check

eco-coupled-timing:
	@$(MAKE) --no-print-directory coupled-timing COUPLED_LANE=$(LANE_ECO_RESULTS) COUPLED_TOP=$(ECO_TOP_RESULTS) \
	  COUPLED_LANE_VIEWS=$(ECO_LANE_VIEWS) COUPLED_TIMING_DIR=$(ECO_CHECKS)/coupled_timing \
	  TOP_SPARES=$(ECO_TOP_SPARES) LANE_SPARES=$(ECO_LANE_SPARES)

# cells, area and slack of each level's final ECO database, counted against release 2.0's
# synthesized netlists since the ECO adds no cell, and the spare check beside them; then the
# power of each level's own cells by kind from the ECO's sign-off run
eco-stage-figures:
	@mkdir -p $(ECO_CHECKS)/stage_figures
	STAGE_RESULTS=$(LANE_ECO_RESULTS) STAGES=6_final STAGE_NETLIST=$(BUILD)/dss_lane/synth.v $(ECO_LANE_SPARE_CHECK) \
	  THREADS=1 scripts/stage_figures.sh dss_lane $(ECO_CHECKS)/stage_figures
	STAGE_RESULTS=$(ECO_TOP_RESULTS) STAGES=6_final STAGE_NETLIST=$(BUILD)/dss/synth.v STAGE_LANE_VIEWS=$(ECO_LANE_VIEWS) \
	  $(ECO_TOP_SPARE_CHECK) THREADS=1 scripts/stage_figures.sh dss $(ECO_CHECKS)/stage_figures

eco-power-breakdown:
	@mkdir -p $(ECO_CHECKS)/stage_figures
	@for file in $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level)_eco/power/instances.tsv $(BUILD)/signoff/$(level)_eco/report.json); do \
	  test -s $$file || { echo "FAIL $$file is missing: the ECO's sign-off run writes it"; exit 1; }; done
	$(foreach level,$(LEVELS),python3 scripts/power_breakdown.py $(BUILD)/signoff/$(level)_eco/power/instances.tsv \
	  $(BUILD)/signoff/$(level)_eco/report.json $(ECO_CHECKS)/stage_figures/$(level).power.txt $($(level)_OWN_POWER_BOUND) &&) true

# the layout checks above in turn; a failed step does not stop the later ones, and timing with
# coupling, the heaviest, runs last
ECO_CHECK_STEPS := eco-scan-sim eco-scan-sim-faults eco-check-chain-order eco-chain-order-faults eco-clock-report \
  eco-flat-timing eco-clock-faults eco-reset-sim eco-divider-sim eco-check-floorplan eco-check-constraints \
  eco-check-spares eco-spare-faults eco-coupling-check eco-stage-figures eco-power-breakdown eco-coupled-timing

eco-checks:
	STEP_MAKE_ARGS=THREADS=4 scripts/ci_steps.sh $(ECO_CHECK_STEPS)
