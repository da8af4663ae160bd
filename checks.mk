# verification, the project's own checks, and the sign-off subsets that CI runs

LEVELS := dss_lane dss
TOP_FINAL := $(BUILD)/dss/results/asap7/dss/base/6_final.v
LANE_FINAL := $(BUILD)/dss_lane/results/asap7/dss_lane/base/6_final.v

# testbench, for quick runs while working; sign-off runs the same bench itself
BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload core_reset ring_reset underrun strobe256 slow_strobe \
  backpressure commit edges double_strobe reload framing
BENCH_FILES := $(RTL) $(wildcard macros/*.v) tb/cells/icg_model.v model/dss_model.sv tb/dss_tb.sv
CLK_CORE_NS := 0.7407

.PHONY: signoff-layout tools-check bench bench-build check-constraints check-floorplan check-floorplan-faults \
  divider-sim divider-sim-netlist reset-sim reset-sim-fault early signoff-function ci ci-checks \
  scan-sim scan-sim-faults check-chain-order chain-order-faults clock-report flat-timing signoff signoff-lane signoff-top signoff-layout-lane \
  check-spares spare-faults factor-bank-check factor-bank-fault underrun-skip-check underrun-skip-fault \
  shot-copy-check shot-copy-fault signoff-layout-top netlist-checks placed-checks check-floorplan-final handoff-faults cell-growth \
  stage-figures stage-figures-faults power-breakdown power-breakdown-fault coupled-timing coupled-timing-faults coupled-repair-faults \
  regfile-collision held-pass-sweep

$(BENCH_DIR)/obj/dss_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module dss_tb -Mdir $(BENCH_DIR)/obj -o dss_tb $(BENCH_FILES) \
	  > $(BENCH_DIR).build.log 2>&1 || (tail -20 $(BENCH_DIR).build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/dss_tb

bench: bench-build
	@fail=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/obj/dss_tb +test=$$test +period_ns=$(CLK_CORE_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); echo "$$test: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; done; exit $$fail

# a pass held behind a late frame, at every tile pause of 240 to 290 cycles and density pause of 276
# to 326, with the frame's first shot strobed from 4 edges before to 8 after the last word of the shot
# before it; the bench's held_pass run, kept out of the sign-off bench (which has its twelve runs) and
# split into parts that run side by side
HELD_PASS_DIR ?= $(BUILD)/checks/held_pass
HELD_PASS_PARTS ?= $(THREADS)
held-pass-sweep: bench-build
	@mkdir -p $(HELD_PASS_DIR); rm -f $(HELD_PASS_DIR)/part*.log; parts=$(HELD_PASS_PARTS); \
	[ "$$parts" -ge 1 ] || { echo "FAIL held-pass-sweep needs at least one part"; exit 1; }; \
	for part in $$(seq 0 $$((parts - 1))); do \
	  $(BENCH_DIR)/obj/dss_tb +test=held_pass +part=$$part +parts=$$parts +period_ns=$(CLK_CORE_NS) \
	    > $(HELD_PASS_DIR)/part$$part.log 2>&1 & done; wait; \
	fail=0; for part in $$(seq 0 $$((parts - 1))); do log=$(HELD_PASS_DIR)/part$$part.log; \
	  grep '^held pass FAIL' $$log; last=$$(grep -v '^- ' $$log | tail -1); \
	  echo "part $$part: $$(grep '^held pass: part' $$log || echo 'no summary'); $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; done; exit $$fail

# constraints: the divided clocks' own uncertainty and the rest of the clock table
check-constraints: $(BUILD)/dss/synth.v $(BUILD)/dss_lane/synth.v
	tclsh scripts/check_constraints.tcl

# floorplan and scan targets on the placed designs
check-floorplan:
	scripts/check_floorplan.sh dss_lane $(BUILD)/dss_lane/placed.def
	scripts/check_floorplan.sh dss $(BUILD)/dss/placed.def

# the hand-off folder's list, refusing copies with a file missing, emptied or failed
handoff-faults:
	sh tests/cases/handoff_faults.sh

# the same targets on the final layouts, where the SLVT share is judged after every repair
check-floorplan-final:
	scripts/check_floorplan.sh dss_lane $(BUILD)/dss_lane/final.def
	scripts/check_floorplan.sh dss $(BUILD)/dss/final.def

check-floorplan-faults:
	sh tests/cases/floorplan_faults.sh

# both divided clocks rise together after reset and after scan
divider-sim:
	scripts/divider_sim.sh rtl

divider-sim-netlist:
	scripts/divider_sim.sh netlist $(TOP_FINAL) $(LANE_FINAL)

reset-sim: reset-sim-rtl

reset-sim-fault:
	sh scripts/reset_sim.fault.sh

# scan shift through every chain of both final netlists, and the broken chains that it must catch
scan-sim:
	scripts/scan_sim.sh

scan-sim-faults:
	sh tests/cases/scan_faults.sh

# each level's scan chain report against the chains that its routed netlist wires
chain-order-faults:
	sh tests/cases/chain_order_faults.sh

check-chain-order:
	python3 scripts/check_chain_order.py $(LANE_FINAL) $(BUILD)/dss_lane/reports/asap7/dss_lane/base/scan_chains.tsv \
	  $(BUILD)/dss_lane/reports/asap7/dss_lane/base/spares.tsv
	python3 scripts/check_chain_order.py $(TOP_FINAL) $(BUILD)/dss/reports/asap7/dss/base/scan_chains.tsv \
	  $(BUILD)/dss/reports/asap7/dss/base/spares.tsv

# skew at every core-to-divided register pair and insertion delay, then timing across the
# hierarchy, both on the routed levels with their parasitics
clock-report:
	THREADS=$(THREADS) scripts/clock_report.sh

flat-timing:
	THREADS=$(THREADS) scripts/flat_timing.sh

# setup with every coupling counted twice to ground and hold with none of it, per level and
# flat in both modes, beside the same timing on the flow's parasitics; COUPLED_LANE, COUPLED_TOP
# (results folders) and COUPLED_LANE_VIEWS point it at another build
COUPLED_TIMING_DIR ?= $(BUILD)/checks/coupled_timing
COUPLED_LANE ?= $(LANE)
COUPLED_TOP ?= $(TOP)
COUPLED_LANE_VIEWS ?= $(LANE_VIEWS)

coupled-timing:
	@mkdir -p $(COUPLED_TIMING_DIR)/parasitics
	@$(call coupled_extraction,$(COUPLED_LANE)/6_final.odb,$(COUPLED_TIMING_DIR)/parasitics/dss_lane.spef,dss_lane)
	@$(call coupled_extraction,$(COUPLED_TOP)/6_final.odb,$(COUPLED_TIMING_DIR)/parasitics/dss.spef)
	BUILD=$(BUILD) COUPLED_TIMING_DIR=$(COUPLED_TIMING_DIR) LANE_RESULTS=$(COUPLED_LANE) TOP_RESULTS=$(COUPLED_TOP) \
	  LANE_VIEWS=$(COUPLED_LANE_VIEWS) THREADS=$(THREADS) scripts/coupled_timing.sh

coupled-timing-faults:
	THREADS=$(THREADS) sh tests/cases/coupled_timing_faults.sh

# the coupled repair stage refusing a rerouted dont_touch net
coupled-repair-faults:
	REPAIR_SLOW_LIBS='$(dss_lane_SLOW_LIBS)' REPAIR_FAST_LIBS='$(dss_lane_FAST_LIBS)' REPAIR_RC=$(PLATFORM_DIR)/setRC.tcl \
	  DONT_USE='$(SYNTH_DONT_USE)' ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS) ROUTER=$(LAYPNR) THREADS=$(THREADS) \
	  sh tests/cases/coupled_repair_faults.sh

# the top's cells by kind, as the flow added them to the synthesized netlist or removed them
CELL_GROWTH := $(BUILD)/checks/cell_growth

cell-growth:
	@mkdir -p $(CELL_GROWTH) && rm -f $(CELL_GROWTH)/dss.txt
	$(call flow_script,dss,scripts/cell_growth.tcl,$(CURDIR)/$(CELL_GROWTH)/dss.log,\
	  CELL_GROWTH_DATABASE=$(CURDIR)/$(TOP)/6_final.odb CELL_GROWTH_NETLIST=$(CURDIR)/$(BUILD)/dss/synth.v \
	  CELL_GROWTH_TABLE=$(CURDIR)/$(CELL_GROWTH)/dss.txt) || { grep '^FAIL' $(CELL_GROWTH)/dss.log || tail -5 $(CELL_GROWTH)/dss.log; exit 1; }
	@cat $(CELL_GROWTH)/dss.txt

# each level's cells, area and slack at each saved stage of the flow, and the power of
# each level's own cells by kind from the last sign-off run's listing
STAGE_FIGURES := $(BUILD)/checks/stage_figures

stage-figures:
	@mkdir -p $(STAGE_FIGURES)
	BUILD=$(BUILD) ROUTER=$(LAYPNR) THREADS=2 scripts/stage_figures.sh dss_lane $(STAGE_FIGURES)
	BUILD=$(BUILD) ROUTER=$(LAYPNR) THREADS=2 scripts/stage_figures.sh dss $(STAGE_FIGURES)

# spare cells at every saved stage of both levels against their spare lists, and the
# faults that the spare check and the exemptions of the other checks must catch
SPARE_CHECK := $(BUILD)/checks/spares

check-spares:
	BUILD=$(BUILD) ROUTER=$(LAYPNR) THREADS=$(THREADS) scripts/check_spares.sh dss_lane $(SPARE_CHECK)
	BUILD=$(BUILD) ROUTER=$(LAYPNR) THREADS=$(THREADS) scripts/check_spares.sh dss $(SPARE_CHECK)

spare-faults:
	ROUTER=$(LAYPNR) THREADS=$(THREADS) sh tests/cases/spare_faults.sh

# the figures by stage refusing a repair buffer on the top's scan_en tree
stage-figures-faults:
	ROUTER=$(LAYPNR) THREADS=2 sh tests/cases/scan_enable_faults.sh

# The top's own cells are bound by release 1.2's 11.33 mW plus the feed repeaters' measured cost
# (Release 2.0 in the plan); power-breakdown-fault shows the bound failing at a lower base.
dss_OWN_POWER_BOUND := --own-bound 11.33
power-breakdown:
	@mkdir -p $(STAGE_FIGURES)
	$(foreach level,$(LEVELS),python3 scripts/power_breakdown.py $(BUILD)/signoff/$(level)/power/instances.tsv \
	  $(BUILD)/signoff/$(level)/report.json $(STAGE_FIGURES)/$(level).power.txt $($(level)_OWN_POWER_BOUND) &&) true

power-breakdown-fault:
	@mkdir -p $(BUILD)/checks; if python3 scripts/power_breakdown.py $(BUILD)/signoff/dss/power/instances.tsv $(BUILD)/signoff/dss/report.json \
	  --own-bound 5 > $(BUILD)/checks/power_breakdown_fault.txt 2>&1; then \
	  echo "NOT CAUGHT: the own-cells bound passed at 5 mW"; exit 1; \
	elif grep -q '^FAIL own cells draw' $(BUILD)/checks/power_breakdown_fault.txt; then \
	  echo "caught: $$(grep '^FAIL own cells' $(BUILD)/checks/power_breakdown_fault.txt)"; \
	else echo "NOT CAUGHT: the script failed without naming the bound"; cat $(BUILD)/checks/power_breakdown_fault.txt; exit 1; fi

# the testbench with a checker bound into the design, outside the sign-off bench
# $(call bound_bench,folder,rtl,checker)
bound_bench = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD --top-module dss_tb -Mdir $(1)/obj -o dss_tb $(2) \
  $(wildcard macros/*.v) tb/cells/icg_model.v model/dss_model.sv tb/dss_tb.sv $(3) \
  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)

# no factor read reaches a bank that a map is still writing: the testbench with a checker bound
# into the density path, on the runs that keep the density stream busiest
FACTOR_BANK_DIR ?= $(BUILD)/checks/factor_bank
FACTOR_BANK_RTL ?= $(RTL)
FACTOR_BANK_TESTS := workload underrun backpressure strobe256
factor-bank-check:
	mkdir -p $(FACTOR_BANK_DIR)
	$(call bound_bench,$(FACTOR_BANK_DIR),$(FACTOR_BANK_RTL),tests/cases/factor_bank_check.sv)
	@fail=0; for test in $(FACTOR_BANK_TESTS); do \
	  $(FACTOR_BANK_DIR)/obj/dss_tb +test=$$test +period_ns=$(CLK_CORE_NS) > $(FACTOR_BANK_DIR)/$$test.log 2>&1 || fail=1; \
	  result=$$(grep '^factor bank check:' $(FACTOR_BANK_DIR)/$$test.log); \
	  echo "$$test: $$(grep -v '^- ' $(FACTOR_BANK_DIR)/$$test.log | grep -v '^factor bank check:' | tail -1); $${result:-no count line}"; \
	  grep -q 'BENCH PASS' $(FACTOR_BANK_DIR)/$$test.log || fail=1; \
	  echo "$$result" | grep -q ' 0 overlaps$$' || fail=1; \
	  echo "$$result" | grep -qv ' 0 reads' || fail=1; done; exit $$fail

factor-bank-fault:
	sh tests/cases/factor_bank_fault.sh

# the underrun check, bound into every lane, on the testbench's underrun run; each lane must count
# underruns and end with no fault
UNDERRUN_CHECK_DIR ?= $(BUILD)/checks/underrun_skip
UNDERRUN_CHECK_RTL ?= $(RTL)
underrun-skip-check:
	mkdir -p $(UNDERRUN_CHECK_DIR)
	$(call bound_bench,$(UNDERRUN_CHECK_DIR),$(UNDERRUN_CHECK_RTL),tests/cases/underrun_skip_check.sv)
	@log=$(UNDERRUN_CHECK_DIR)/underrun.log; \
	$(UNDERRUN_CHECK_DIR)/obj/dss_tb +test=underrun +period_ns=$(CLK_CORE_NS) +verilator+error+limit+100 > $$log 2>&1; \
	grep '%Error' $$log | head -20; grep 'skipped passes, .* faults$$' $$log; \
	echo "underrun: $$(grep -v '^- ' $$log | grep -v '^underrun check' | tail -1)"; \
	grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log \
	  && [ $$(grep -c ' [1-9][0-9]* underruns, .* 0 faults$$' $$log) -eq 4 ]

underrun-skip-fault:
	sh tests/cases/planted_fault.sh underrun-skip-check UNDERRUN_CHECK "s/^                   \&\& !landing_hold;/;/" \
	  '&& !landing_hold' 'was started rather than skipped'

# the read sequencer's copy of the lanes' shot timing and its landing distance, on the testbench's
# underrun and core reset runs
SHOT_COPY_DIR ?= $(BUILD)/checks/shot_copy
SHOT_COPY_RTL ?= $(RTL)
shot-copy-check:
	mkdir -p $(SHOT_COPY_DIR)
	$(call bound_bench,$(SHOT_COPY_DIR),$(SHOT_COPY_RTL),tests/cases/shot_copy_check.sv)
	@fail=0; for test in underrun core_reset; do log=$(SHOT_COPY_DIR)/$$test.log; \
	  $(SHOT_COPY_DIR)/obj/dss_tb +test=$$test +period_ns=$(CLK_CORE_NS) +verilator+error+limit+100 > $$log 2>&1; \
	  grep '%Error' $$log | head -5; echo "$$test: $$(grep '^shot copy check: [0-9]' $$log)"; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log \
	    && grep -q '^shot copy check: [1-9][0-9]* shots, [1-9][0-9]* passes landed, 0 faults$$' $$log || fail=1; \
	done; exit $$fail

shot-copy-fault:
	sh tests/cases/planted_fault.sh shot-copy-check SHOT_COPY "s/        shot_left <= 8'd255;/        shot_left <= 8'd254;/" \
	  "shot_left <= 8'd255;" 'the copy starts a shot'

# the register file models report a collision only from each port's 16th clock edge on
regfile-collision: regfile-collision-sim
	sh tests/cases/regfile_collision.sh $(BUILD)/checks/regfile_collision/sim.log

# sign-off subsets
# beside the flow in CI, so on six cores
signoff-function:
	signoff run signoff/dss_lane.toml -j 6 --only lock,design,bench
	signoff run signoff/dss.toml -j 6 --only lock,design,bench,coverage,mutants

early:
	signoff run signoff/dss_lane.toml -j 4 --early $(BUILD)/dss_lane/placed.def
	signoff run signoff/dss.toml -j 4 --early $(BUILD)/dss/placed.def

# the routed layout at each level, judged by sign-off's own layout and timing checks
LAYOUT_CHECKS := placement,macros,grid,routing,slack,constrained,sdc,exceptions

signoff-layout: signoff-layout-lane signoff-layout-top

signoff-layout-lane:
	signoff run signoff/dss_lane.toml -j 4 --only $(LAYOUT_CHECKS)

signoff-layout-top:
	signoff run signoff/dss.toml -j $(THREADS) --only $(LAYOUT_CHECKS)

# whole sign-off runs, one level at a time; RELEASE=1 applies the release bars, RECORD=1 writes
# the figures to runs/signoff.csv
SIGNOFF_FLAGS := $(if $(RELEASE),--release)$(if $(RECORD), --record)

signoff-lane:
	signoff run signoff/dss_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/dss.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the own checks on the routed netlists, on four cores beside the top's sign-off
netlist-checks:
	STEP_MAKE_ARGS=THREADS=4 scripts/ci_steps.sh scan-sim scan-sim-faults check-chain-order chain-order-faults flat-timing reset-sim-netlist \
	  check-floorplan check-floorplan-final check-floorplan-faults check-constraints cell-growth check-spares spare-faults

# both levels from their sources to GDS, the hand-off, the sign-off command on both levels, and the
# project's own scripts on the routed layouts, then the figures by stage and the power by kind; a
# failed step does not stop the later ones
SIGNOFF_STEPS := tools-check views all pictures handoff handoff-faults signoff-lane \
  signoff-top+netlist-checks equiv coupling-check coupling-faults held-nets-faults coupled-timing \
  reset-sim reset-sim-fault factor-bank-check factor-bank-fault underrun-skip-check underrun-skip-fault \
  shot-copy-check shot-copy-fault held-pass-sweep stage-figures stage-figures-faults power-breakdown \
  power-breakdown-fault regfile-collision

signoff:
	scripts/ci_steps.sh $(SIGNOFF_STEPS)

tools-check:
	tools/check_tools.sh

# everything that CI runs, in order; a failed step does not stop the later ones
# The function checks run beside the flow, and the lane's layout checks and the checks on the
# placed designs beside the top's layout checks.
CI_STEPS := tools-check views signoff-function+ci-flow signoff-layout-top+placed-checks

placed-checks:
	scripts/ci_steps.sh signoff-layout-lane early check-floorplan check-floorplan-faults check-constraints \
	  reset-sim reset-sim-fault divider-sim factor-bank-check factor-bank-fault underrun-skip-check underrun-skip-fault \
	  shot-copy-check shot-copy-fault held-pass-sweep

ci:
	scripts/ci_steps.sh $(CI_STEPS)
# coupling capacitance on the top's reset nets and on the nets into the lanes and SRAMs, for
# this build's routed top and for that of the release it is compared with, which no clean
# build holds; the base database and its lane views are given on the command line
COUPLING_DIR ?= $(BUILD)/checks/coupling
COUPLING_DATABASE ?= $(TOP)/6_final.odb
COUPLING_VIEWS ?= $(LANE_VIEWS)
COUPLING_NAME ?= current
COUPLING_BASE_DATABASE ?=
COUPLING_BASE_VIEWS ?= $(COUPLING_VIEWS)
COUPLING_BASE_NAME ?= base
COUPLING_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# $(call coupling_tables,level,database,libraries,folder)
coupling_tables = mkdir -p $(abspath $(4)) && \
  $(call flow_script,$(1),tools/coupling.tcl,$(abspath $(4))/coupling.log,COUPLING_DATABASE=$(abspath $(2)) \
    COUPLING_OUTPUT=$(abspath $(4)) COUPLING_RULES=$(COUPLING_RULES) COUPLING_LIBS='$(3)') && \
  grep -E '^(design|reset tree|reset synchronizers|reset|async_reset|lane_inputs|lane_clocks|sram_inputs|sram_clocks):' $(4)/coupling.log || \
  { grep '^FAIL' $(4)/coupling.log || tail -5 $(4)/coupling.log; exit 1; }

# $(call coupling_run,database,lane views,folder)
coupling_run = $(call coupling_tables,dss,$(1),$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(abspath $(2))/dss_lane_slow.lib,$(3))

.PHONY: coupling coupling-check coupling-check-lane coupling-check-top coupling-faults held-nets-faults

coupling:
	@test -n "$(COUPLING_BASE_DATABASE)" || { echo "FAIL COUPLING_BASE_DATABASE names no database"; exit 1; }
	@$(call coupling_run,$(COUPLING_BASE_DATABASE),$(COUPLING_BASE_VIEWS),$(COUPLING_DIR)/$(COUPLING_BASE_NAME))
	@$(call coupling_run,$(COUPLING_DATABASE),$(COUPLING_VIEWS),$(COUPLING_DIR)/$(COUPLING_NAME))
	python3 scripts/coupling_summary.py $(COUPLING_BASE_NAME)=$(COUPLING_DIR)/$(COUPLING_BASE_NAME) \
	  $(COUPLING_NAME)=$(COUPLING_DIR)/$(COUPLING_NAME) > $(COUPLING_DIR)/summary.rst
	@cat $(COUPLING_DIR)/summary.rst

# the coupling screen of each level against the specification's limits, on this build's final
# databases or on those given on the command line
COUPLING_CHECK_DIR ?= $(BUILD)/checks/coupling_check
COUPLING_LANE_DATABASE ?= $(LANE)/6_final.odb
COUPLING_TOP_DATABASE ?= $(TOP)/6_final.odb
COUPLING_TOP_VIEWS ?= $(LANE_VIEWS)

coupling-check:
	@status=0; $(MAKE) --no-print-directory coupling-check-lane || status=1; \
	  $(MAKE) --no-print-directory coupling-check-top || status=1; exit $$status

coupling-check-lane:
	@$(call coupling_tables,dss_lane,$(COUPLING_LANE_DATABASE),$(SLOW_CELL_LIBS) $(LANE_MACRO_LIBS),$(COUPLING_CHECK_DIR)/dss_lane)
	python3 scripts/check_coupling.py dss_lane $(COUPLING_CHECK_DIR)/dss_lane

coupling-check-top:
	@$(call coupling_run,$(COUPLING_TOP_DATABASE),$(COUPLING_TOP_VIEWS),$(COUPLING_CHECK_DIR)/dss)
	python3 scripts/check_coupling.py dss $(COUPLING_CHECK_DIR)/dss

coupling-faults:
	sh tests/cases/coupling_faults.sh

# the top's held-net step must stop on a database without held nets, on a held net that its
# route leaves unwired and on a held route with a router violation
held-nets-faults:
	ROUTER=$(LAYPNR) ROUTER_HOOKS=$(ROUTER_HOOKS) THREADS=$(THREADS) sh tests/cases/held_nets_faults.sh
