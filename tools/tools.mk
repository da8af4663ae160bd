# how the flow calls its tools; the Makefile uses only the variables and macros below

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
OPENROAD := openroad
CONVERT := convert
KLAYOUT := klayout
EQCHECK := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
ROUTER_HOOKS := tools/router_hooks.tcl
EQUIV_SCRIPT := tools/equiv.tcl

# $(call synthesize,top,sdc,macro libraries,black boxes,netlist[,rtl]): reports beside the netlist
synthesize = mkdir -p $(dir $(5))reports/synth $(dir $(5))logs $(dir $(5))stages && \
  SYNTH_TOP='$(1)' SYNTH_NETLIST='$(5)' SYNTH_SDC='$(2)' SYNTH_MACRO_LIBS='$(3)' \
  SYNTH_BLACKBOXES='$(4)' SYNTH_RTL='$(if $(6),$(6),$(RTL))' SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
  SYNTH_THREADS='$(THREADS)' SYNTH_REPORTS='$(dir $(5))reports/synth' SYNTH_STAGES='$(dir $(5))stages' \
  $(GATESYN) $(SYNTH_SCRIPT) > $(dir $(5))logs/synth.log 2>&1 || { tail -20 $(dir $(5))logs/synth.log; exit 1; }; \
  grep -E '^Note: \[FLOW-04[0-2]\]|^(cells|registers|area) ' $(dir $(5))logs/synth.log || true

# the stock flow on the router, with the netlist of synthesis; $(call flow,level,targets[,folder])
# runs the flow's do- targets, which redo their step whatever the file dates say, in the
# level's build folder or another
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(or $(3),$(1)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(or $(3),$(1))/synth.v \
  SDC_FILE=$(CURDIR)/$($(1)_SDC) \
  -o $(BUILD)/$(or $(3),$(1))/results/asap7/$(1)/base/1_2_yosys.v -o $(BUILD)/$(or $(3),$(1))/results/asap7/$(1)/base/1_2_yosys.sdc \
  $(2)

# $(call flow_script,level,script,log,environment): one session of the router on a stage database
flow_script = (cd $(BUILD)/$(1) && env $(4) $(LAYPNR) -no_init -threads $(THREADS) -exit $(CURDIR)/$(2) > $(3) 2>&1)

# $(call picture,def,lefs,png,width): openroad draws, since the router writes no image, and
# the picture is cut to 48 colours to stay small; without date chunks a rebuilt picture of the
# same layout equals the committed one
picture = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH='$(4)' PICTURE_DEF='$(1)' PICTURE_LEFS='$(2)' PICTURE_PNG='$(abspath $(3))' \
  $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1 && \
  $(CONVERT) $(3) -colors 48 -define png:exclude-chunks=date,time $(3)

# $(call gds_pins,in,out): pin shapes copied onto the drawn layers
gds_pins = GDS_IN='$(1)' GDS_OUT='$(2)' $(KLAYOUT) -zz -r scripts/gds_pins.py

# $(call equiv,level,netlist,black boxes[,build folder,rtl[,golden netlist,check folder]]): eqcheck's
# verdict on the netlist against the RTL, or gate to gate against a golden netlist; the build folder
# (default: the level's) holds the synthesis stages and the check's folder (default: equiv)
equiv = EQUIV_LEVEL='$(1)' EQUIV_FOLDER='$(realpath $(BUILD))/$(or $(4),$(1))/$(or $(7),equiv)' EQUIV_NETLIST='$(CURDIR)/$(2)' \
  EQUIV_BLACKBOXES='$(3)' EQUIV_CLOCKS='$($(1)_CLOCKS)' EQUIV_RTL='$(or $(5),$(RTL))' \
  EQUIV_GOLDEN='$(if $(6),$(CURDIR)/$(6))' \
  EQUIV_STAGES='$(realpath $(BUILD))/$(or $(4),$(1))/stages' \
  EQUIV_CELL_LIBS='$(SLOW_CELL_LIBS)' EQUIV_MACRO_LIBS='$($(1)_EQUIV_LIBS)' EQUIV_THREADS='$(THREADS)' EQUIV_BUDGET=1800 \
  tclsh $(EQUIV_SCRIPT)

# $(call coupled_extraction,database,spef[,level]): the routed database extracted again with
# every coupling kept by its pair of nets, for timing with switching neighbours; the session
# runs in the level's build folder (default the top's)
COUPLED_EXTRACTION_SCRIPT := tools/coupled_extraction.tcl
coupled_extraction = $(call flow_script,$(or $(3),dss),$(COUPLED_EXTRACTION_SCRIPT),$(abspath $(2)).log,\
  EXTRACTION_DATABASE=$(abspath $(1)) EXTRACTION_RULES=$(COUPLING_RULES) EXTRACTION_SPEF=$(abspath $(2))) || \
  { grep '^FAIL' $(2).log || tail -5 $(2).log; exit 1; }
include tools/sim.mk
