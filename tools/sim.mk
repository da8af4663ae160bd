# four-state runs of the testbench and the reset check, in Poppy

POPPY := poppy
POPPY_DIR := $(BUILD)/bench4

.PHONY: bench4 reset-sim-rtl reset-sim-netlist regfile-collision-sim

bench4:
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(BENCH_FILES) > $(POPPY_DIR)/files.f
	@fail=0; for test in $(BENCH_TESTS); do \
	  $(POPPY) sim -f $(POPPY_DIR)/files.f --top dss_tb --threads 4 +test=$$test +period_ns=$(CLK_CORE_NS) \
	    > $(POPPY_DIR)/$$test.log 2>&1 || fail=1; \
	  echo "$$test: $$(grep -v '^- ' $(POPPY_DIR)/$$test.log | tail -1)"; done; exit $$fail

reset-sim-rtl:
	tools/reset_sim.sh rtl

reset-sim-netlist:
	tools/reset_sim.sh netlist $(TOP_FINAL) $(LANE_FINAL)

# the register file model's collision case; the late collision's $error ends the run with
# status 1, so the log alone is judged (tests/cases/regfile_collision.sh)
regfile-collision-sim:
	mkdir -p $(BUILD)/checks/regfile_collision
	-$(POPPY) sim tests/cases/regfile_collision_tb.sv macros/fakeregfile_128x64.v --top regfile_collision_tb \
	  > $(BUILD)/checks/regfile_collision/sim.log 2>&1
