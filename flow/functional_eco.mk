# =============================================================================
# functional_eco.mk - Arbiter change as an ECO on the release 1.1 layout
# =============================================================================

ECO_BUILD   = $(BUILD)/functional_eco
ECO_SOURCE  = $(ECO_BUILD)/src
ECO_LAYOUT  = $(ECO_BUILD)/layout
ECO_PATCHES = eco/frer_rtl.patch eco/frer_tb.patch eco/frer_design.patch
ECO_RTL     = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_BENCH   = $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))
ECO_SCAN_CHAINS = $(ECO_LAYOUT)/scan_chains.txt

ECO_SOURCE_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) tb/runs.txt design.json $(ECO_PATCHES) \
                    flow/functional_eco.mk
ECO_SYNTH_INPUTS  = $(FLOW_STAMPS)/eco_source $(FLOW_SDC_FILES) $(FLOW_SRAM_VIEWS) tools/synth.tcl tools/tools.mk
ECO_LAYOUT_INPUTS = $(FLOW_STAMPS)/eco $(FLOW_STAMPS)/eco_synth flow/scripts/eco_cones.py flow/scripts/eco_frozen.py \
                    flow/scripts/functional_eco.tcl flow/scripts/route_check.tcl flow/scripts/eco_procs.tcl flow/scripts/pre_grt_hook.tcl flow/scripts/gds_pins.py \
                    flow/scripts/gds_fill_holes.py

.PHONY: eco-source eco-synth functional-eco eco-frozen eco-sim eco-sim-frozen
.PHONY: flow-run-eco_source flow-run-eco_synth flow-run-eco_layout

eco-source:
	$(call flow_stage,eco_source,$(ECO_SOURCE_INPUTS))

eco-synth: eco-source
	$(call flow_stage,eco_synth,$(ECO_SYNTH_INPUTS))

functional-eco: eco eco-synth
	$(call flow_stage,eco_layout,$(ECO_LAYOUT_INPUTS))

# -----------------------------------------------------------------------------
# Patched copies of the RTL, the bench and the design description
# -----------------------------------------------------------------------------

# Paths in the copied description point into the copy, so that sign-off
# reads the patched files
flow-run-eco_source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(FLOW_PYTHON) -c "import json, sys; \
	  root = sys.argv[1]; path = root + '/design.json'; design = json.load(open(path)); \
	  design['files'] = [root + '/' + f for f in design['files']]; \
	  design['bench']['files'] = [root + '/' + f for f in design['bench']['files']]; \
	  design['model'] = root + '/' + design['model']; \
	  json.dump(design, open(path, 'w'), indent=2)" $(ECO_SOURCE)

# Same synthesis settings as the frozen design
flow-run-eco_synth: $(FLOW_SRAM_LIBS)
	@mkdir -p $(ECO_BUILD)/synth
	$(SYNTH_CMD) $(ECO_BUILD)/synth constraints/frer_flow.sdc $(FLOW_SLOW_LIB) "$(FLOW_SRAM_LIBS)" \
	  $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) "$(FLOW_SRAM_LEFS)" "$(ECO_RTL)" > $(ECO_BUILD)/synth/frer.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/synth/frer.log; exit 1; }

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

ECO_FAST_LIB      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_HOLD_MARGIN   = 0.05
ECO_SETUP_MARGIN  = 0.2
ECO_LEAF_SINKS    = 20
ECO_LEAF_EARLY    = 0.15
ECO_PLACE_DENSITY = 0.7

# Repair aims 15 % under the slew limit, as the flow's placement repair does.
# A net that the ECO made or routed must end 5 % under it, because sign-off's
# extraction read a repaired net 3 % slower than the stage's own. The new
# cells are spread by the global placer at the default target density.
ECO_REPAIR_MARGIN = 15
ECO_FINAL_MARGIN  = 5

flow-run-eco_layout:
	@mkdir -p $(ECO_LAYOUT)
	$(FLOW_PYTHON) flow/scripts/eco_cones.py --old $(FLOW_BUILD)/synth/frer.v --new $(ECO_BUILD)/synth/frer.v \
	  --layout $(FLOW_BUILD)/eco/frer.v --liberty $(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS) \
	  --output $(ECO_LAYOUT)/changes.tcl > $(ECO_LAYOUT)/cones.log; \
	  status=$$?; head -n 1 $(ECO_LAYOUT)/cones.log; exit $$status
	ECO_SLOW_LIBS="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIB) $(FLOW_SRAM_LIBS)" \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/7_eco.odb ECO_SDC=constraints/frer_func.sdc \
	  ECO_CHANGES=$(ECO_LAYOUT)/changes.tcl ECO_PREFIX=pressure_eco ECO_REPORTS=$(ECO_LAYOUT) \
	  ECO_CHAINS_IN=$(FLOW_BUILD)/place/scan_chains.txt ECO_CHAINS_OUT=$(ECO_SCAN_CHAINS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	  ECO_LEAF_EARLY=$(ECO_LEAF_EARLY) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) \
	  ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) ECO_FINAL_MARGIN=$(ECO_FINAL_MARGIN) ECO_CUT_OHMS="$(EXTRACT_CUT_OHMS)" \
	  ECO_OUTPUT_ODB=$(FLOW_RESULTS)/8_functional_eco.odb ECO_DEF=$(FLOW_RESULTS)/8_functional_eco.def \
	  ECO_NETLIST=$(ECO_LAYOUT)/frer.v FILL_CELLS="$(ECO_FILL_CELLS)" \
	  PLATFORM_DIR=$(FLOW_PLATFORM) RCX_RULES=$(ECO_RCX_RULES) \
	  FLOW_SCRIPTS=$(CURDIR)/flow/scripts MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	  $(PNR_CMD) flow/scripts/functional_eco.tcl > $(ECO_LAYOUT)/frer_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/frer_eco.log; exit 1; }
	grep "^eco:" $(ECO_LAYOUT)/frer_eco.log
	$(FLOW_PYTHON) flow/scripts/eco_cones.py --check --new $(ECO_BUILD)/synth/frer.v --layout $(ECO_LAYOUT)/frer.v \
	  --liberty $(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS) > $(ECO_LAYOUT)/check.log; \
	  status=$$?; cat $(ECO_LAYOUT)/check.log; exit $$status
	cp $(FLOW_RESULTS)/8_functional_eco.def $(ECO_LAYOUT)/frer.def
	$(FLOW_PYTHON) flow/scripts/eco_frozen.py --start $(FLOW_BUILD)/eco/frer.def --final $(ECO_LAYOUT)/frer.def \
	  --output $(ECO_LAYOUT)/frer_eco_frozen.toml
	klayout -zz -rd design_name=frer -rd in_def=$(FLOW_RESULTS)/8_functional_eco.def -rd in_files="$(ECO_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(FLOW_RESULTS)/8_functional_eco.gds -rd tech_file=$(ECO_KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/frer_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/frer_gds.log; exit 1; }
	$(FLOW_PYTHON) flow/scripts/gds_pins.py $(FLOW_RESULTS)/8_functional_eco.gds $(FLOW_RESULTS)/8_functional_eco_pins.gds
	$(FLOW_PYTHON) flow/scripts/gds_fill_holes.py $(FLOW_RESULTS)/8_functional_eco_pins.gds $(ECO_LAYOUT)/frer.gds \
	  > $(ECO_LAYOUT)/frer_holes.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/frer_holes.log; exit 1; }
	tail -n 1 $(ECO_LAYOUT)/frer_holes.log

# The frozen table of the ECO sign-off lists the cells that the ECO took out
# and the tree sinks it changed. This copies the list of the last ECO run into
# signoff/, where sign-off's rebuilt check holds it equal to a fresh one.
eco-frozen: functional-eco
	cp $(ECO_LAYOUT)/frer_eco_frozen.toml signoff/frer_eco_frozen.toml

# -----------------------------------------------------------------------------
# Bench of the patched copies
# -----------------------------------------------------------------------------

ECO_BENCH_RUNS = $(shell test -f $(ECO_SOURCE)/design.json && $(FLOW_PYTHON) -c "import json; \
  print('\n'.join(a.replace(' ', ',') for a in json.load(open('$(ECO_SOURCE)/design.json'))['bench']['plusargs']))")
ECO_SIM = $(MAKE) --no-print-directory sim BENCH_FILES="$(ECO_BENCH)" SIM_CHECKS="$(ECO_SOURCE)/tb/frer_tb_checks.sv" \
          SRAM_MODELS="$(wildcard $(ECO_SOURCE)/tb/models/*.sv)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The patched bench on the patched RTL, and on the frozen RTL
eco-sim: eco-source
	$(ECO_SIM) BUILD=$(ECO_BUILD)/sim_patched RTL_FILES="$(ECO_RTL)"

eco-sim-frozen: eco-source
	$(ECO_SIM) BUILD=$(ECO_BUILD)/sim_frozen RTL_FILES="$(RTL_FILES)"

# -----------------------------------------------------------------------------
# Project checks on the ECO layout
# -----------------------------------------------------------------------------

ECO_PARASITICS = $(BUILD)/signoff/frer_eco/parasitics

.PHONY: eco-scan-flush eco-reset-check eco-clock-report eco-link-drop-timing

eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_SOURCE="--netlist $(ECO_LAYOUT)/frer.v" \
	  SCAN_FLUSH_CHAINS=$(ECO_SCAN_CHAINS) SCAN_FLUSH_DIR=$(ECO_BUILD)/scan_flush

eco-reset-check: eco-source
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(ECO_RTL)" RESET_CHECK_DIR=$(ECO_BUILD)/reset_check

# One session for each corner and mode, as for the release layout
eco-clock-report:
	@mkdir -p $(ECO_BUILD)/clocks; status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DEF=$(ECO_LAYOUT)/frer.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_SPEF=$(ECO_PARASITICS)/$$corner.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(ECO_BUILD)/clocks/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -v "^\[" $(ECO_BUILD)/clocks/$${mode}_$$corner.log; \
	done; done; exit $$status

# Release 1.2 was signed off on ports 0 and 3 one at a time, and keeps that
# run. The steps at a frame's last word find its FIFO fault (design review,
# F2) and run on the FIFO and recovery ECO's layout.
eco-link-drop-timing:
	$(MAKE) --no-print-directory link-drop-timing LINK_DROP_PORTS="0 3" LINK_DROP_PAIRS= LINK_DROP_DEF=$(ECO_LAYOUT)/frer.def \
	  LINK_DROP_LAST_ss_100C_1v60= LINK_DROP_LAST_ff_n40C_1v95= \
	  LINK_DROP_NETLIST=$(ECO_LAYOUT)/frer.v LINK_DROP_DIR=$(ECO_BUILD)/link_drop \
	  LINK_DROP_SPEF='$(ECO_PARASITICS)/$$(LINK_DROP_CORNER).spef'

# -----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# -----------------------------------------------------------------------------

ECO_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_ODB=$(FLOW_RESULTS)/8_functional_eco.odb \
              HANDOFF_SOURCE=$(ECO_LAYOUT) HANDOFF_LAYOUT=$(FLOW_STAMPS)/eco_layout HANDOFF_CHAINS=$(ECO_SCAN_CHAINS)

.PHONY: eco-handoff
eco-handoff: functional-eco
	$(MAKE) --no-print-directory handoff-compare handoff-figures $(ECO_HANDOFF)
