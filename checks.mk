# verification, the project's own checks, and the sign-off subsets that CI runs

LEVELS := dss_lane dss

# testbench, for quick runs while working; sign-off runs the same bench itself
BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload core_reset ring_reset underrun strobe256 slow_strobe \
  backpressure commit edges double_strobe reload framing
BENCH_FILES := $(RTL) $(wildcard macros/*.v) tb/cells/icg_model.v model/dss_model.sv tb/dss_tb.sv
CLK_CORE_NS := 0.7407

.PHONY: signoff-layout tools-check bench bench-build check-constraints check-floorplan check-floorplan-faults \
  divider-sim divider-sim-netlist reset-sim reset-sim-fault early signoff-function ci ci-checks

$(BENCH_DIR)/obj/dss_tb: $(BENCH_FILES)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module dss_tb -Mdir $(BENCH_DIR)/obj -o dss_tb $(BENCH_FILES) \
	  > $(BENCH_DIR).build.log 2>&1 || (tail -20 $(BENCH_DIR).build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/dss_tb

bench: bench-build
	@fail=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/obj/dss_tb +test=$$test +period_ns=$(CLK_CORE_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); echo "$$test: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; done; exit $$fail

# constraints: the divided clocks' own uncertainty and the rest of the clock table
check-constraints: $(BUILD)/dss/synth.v $(BUILD)/dss_lane/synth.v
	tclsh scripts/check_constraints.tcl

# floorplan and scan targets on the placed designs
check-floorplan:
	scripts/check_floorplan.sh dss_lane $(BUILD)/dss_lane/placed.def
	scripts/check_floorplan.sh dss $(BUILD)/dss/placed.def

check-floorplan-faults:
	sh tests/faults/floorplan_faults.sh

# both divided clocks rise together after reset and after scan
divider-sim:
	scripts/divider_sim.sh rtl

divider-sim-netlist:
	scripts/divider_sim.sh netlist $(BUILD)/dss/synth.v $(BUILD)/dss_lane/synth.v

reset-sim: reset-sim-rtl

reset-sim-fault:
	sh scripts/reset_sim.fault.sh

# sign-off subsets
signoff-function:
	signoff run signoff/dss_lane.toml -j $(THREADS) --only lock,design,bench
	signoff run signoff/dss.toml -j $(THREADS) --only lock,design,bench,coverage,mutants

early:
	signoff run signoff/dss_lane.toml --early $(BUILD)/dss_lane/placed.def
	signoff run signoff/dss.toml --early $(BUILD)/dss/placed.def

# the routed layout at each level, judged by sign-off's own layout and timing checks
signoff-layout:
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(THREADS) \
	  --only placement,macros,grid,routing,slack,constrained,sdc,exceptions || exit 1; done

tools-check:
	tools/check_tools.sh

# everything that CI runs, in order; a failed step does not stop the later ones
CI_STEPS := tools-check views signoff-function ci-flow early check-floorplan check-floorplan-faults \
  check-constraints reset-sim reset-sim-fault divider-sim signoff-layout

ci:
	scripts/ci_steps.sh $(CI_STEPS)
