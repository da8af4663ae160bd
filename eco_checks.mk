# the eco top's views, beside release 1.1's lanes; each check runs in a folder of its own
ECO_CHECKS := $(BUILD)/checks/eco
ECO_TOP_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_TOP_SPEF = $(ECO_RESULTS)/6_final.spef
ECO_DEF = $(ECO)/final.def
ECO_SYNTH = $(ECO)/synth.v
ECO_CHAINS = $(ECO)/reports/eco/scan_chains.tsv
ECO_TESTBENCH = $(if $(wildcard $(ECO)/tb/.),$(ECO)/tb,tb)
BASE_TOP_CHAINS = $(BUILD)/dss/reports/asap7/dss/base/scan_chains.tsv

.PHONY: eco-checks eco-scan-sim eco-scan-sim-faults eco-check-chain-order eco-clock-report eco-flat-timing eco-reset-sim eco-divider-sim \
  eco-check-floorplan eco-check-constraints

# scan shift through every chain of the eco top with four lanes
eco-scan-sim:
	SCAN_SIM_DIR=$(ECO_CHECKS)/scan_sim TOP_CHAINS=$(ECO_CHAINS) TESTBENCH_DIR=$(ECO_TESTBENCH) \
	  scripts/scan_sim.sh top $(ECO_TOP_NETLIST) $(LANE_FINAL)

# broken chains on the eco top, and a chain report that leaves out the first flop that the eco added
eco-scan-sim-faults:
	SCAN_SIM_DIR=$(ECO_CHECKS)/scan_sim TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_CHAINS=$(ECO_CHAINS) \
	  TESTBENCH_DIR=$(ECO_TESTBENCH) MISSING_FLOP="$$(awk -F'\t' 'NR == FNR { old[$$3] = 1; next } \
	    FNR > 1 && !($$3 in old) { print $$3; exit }' $(BASE_TOP_CHAINS) $(ECO_CHAINS))" \
	  sh tests/cases/scan_faults.sh top chains

# the eco top's chain report against the chains that its netlist wires
eco-check-chain-order:
	python3 scripts/check_chain_order.py $(ECO_TOP_NETLIST) $(ECO_CHAINS)

# skew, insertion delay and lane pin arrival on the eco top with its parasitics
eco-clock-report:
	THREADS=$(THREADS) CLOCK_REPORT_DIR=$(ECO_CHECKS)/clock_report TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  TOP_SPEF=$(ECO_TOP_SPEF) scripts/clock_report.sh

eco-flat-timing:
	THREADS=$(THREADS) FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  TOP_SPEF=$(ECO_TOP_SPEF) scripts/flat_timing.sh

eco-reset-sim:
	RESET_SIM_DIR=$(ECO_CHECKS)/reset_sim TESTBENCH_DIR=$(ECO_TESTBENCH) \
	  tools/reset_sim.sh netlist $(ECO_TOP_NETLIST) $(LANE_FINAL)

eco-divider-sim:
	DIVIDER_SIM_DIR=$(ECO_CHECKS)/divider_sim TESTBENCH_DIR=$(ECO_TESTBENCH) \
	  scripts/divider_sim.sh netlist $(ECO_TOP_NETLIST) $(LANE_FINAL)

# floorplan, SLVT share and scan chains of the eco layout; the lane is unchanged
eco-check-floorplan:
	FLOORPLAN_CHECK_DIR=$(ECO_CHECKS)/floorplan_dss scripts/check_floorplan.sh dss $(ECO_DEF)

# the top's constraints of both modes on the resynthesized netlist
eco-check-constraints:
	tclsh scripts/check_constraints.tcl -netlist dss $(ECO_SYNTH) -work $(ECO_CHECKS)/constraints \
	  $(wildcard constraints/dss.*.sdc)

# every check above in turn; a failed step does not stop the later ones
ECO_CHECK_STEPS := eco-scan-sim eco-scan-sim-faults eco-check-chain-order eco-clock-report eco-flat-timing eco-reset-sim eco-divider-sim \
  eco-check-floorplan eco-check-constraints

eco-checks:
	STEP_MAKE_ARGS=THREADS=4 scripts/ci_steps.sh $(ECO_CHECK_STEPS)
