# =============================================================================
# fix_eco.mk - Receive FIFO and recovery mends as an ECO on release 1.3
# =============================================================================

FIX_BUILD   = $(BUILD)/fix_eco
FIX_SOURCE  = $(FIX_BUILD)/src
FIX_LAYOUT  = $(FIX_BUILD)/layout
FIX_PATCHES = $(ECO_PATCHES) eco/fix_rtl.patch eco/fix_tb.patch eco/fix_design.patch
FIX_RTL     = $(addprefix $(FIX_SOURCE)/,$(RTL_FILES))
FIX_BENCH   = $(addprefix $(FIX_SOURCE)/,$(BENCH_FILES))
FIX_SCAN_CHAINS = $(FIX_LAYOUT)/scan_chains.txt

FIX_SOURCE_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) tb/runs.txt design.json $(FIX_PATCHES) \
                    flow/fix_eco.mk
FIX_SYNTH_INPUTS  = $(FLOW_STAMPS)/fix_source $(FLOW_SDC_FILES) $(FLOW_SRAM_VIEWS) tools/synth.tcl tools/tools.mk
FIX_LAYOUT_INPUTS = $(FLOW_STAMPS)/power_layout $(FLOW_STAMPS)/fix_synth flow/scripts/eco_cones.py \
                    flow/scripts/eco_frozen.py flow/scripts/functional_eco.tcl flow/scripts/route_check.tcl \
                    flow/scripts/eco_procs.tcl flow/scripts/pre_grt_hook.tcl flow/scripts/gds_pins.py \
                    flow/scripts/gds_fill_holes.py

.PHONY: fix-source fix-synth fix-eco fix-frozen fix-frozen-check fix-sim fix-sim-before
.PHONY: flow-run-fix_source flow-run-fix_synth flow-run-fix_layout

fix-source:
	$(call flow_stage,fix_source,$(FIX_SOURCE_INPUTS))

fix-synth: fix-source
	$(call flow_stage,fix_synth,$(FIX_SYNTH_INPUTS))

fix-eco: power-eco fix-synth
	$(call flow_stage,fix_layout,$(FIX_LAYOUT_INPUTS))

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------

# The release 1.2 patches first, then the mends and their tests
flow-run-fix_source:
	rm -rf $(FIX_SOURCE)
	mkdir -p $(FIX_SOURCE)
	cp -r rtl tb design.json $(FIX_SOURCE)/
	for patch in $(FIX_PATCHES); do \
	  patch -p1 -d $(FIX_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(FLOW_PYTHON) -c "import json, sys; \
	  root = sys.argv[1]; path = root + '/design.json'; design = json.load(open(path)); \
	  design['files'] = [root + '/' + f for f in design['files']]; \
	  design['bench']['files'] = [root + '/' + f for f in design['bench']['files']]; \
	  design['model'] = root + '/' + design['model']; \
	  json.dump(design, open(path, 'w'), indent=2)" $(FIX_SOURCE)

flow-run-fix_synth: $(FLOW_SRAM_LIBS)
	@mkdir -p $(FIX_BUILD)/synth
	$(SYNTH_CMD) $(FIX_BUILD)/synth constraints/frer_flow.sdc $(FLOW_SLOW_LIB) "$(FLOW_SRAM_LIBS)" \
	  $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) "$(FLOW_SRAM_LEFS)" "$(FIX_RTL)" > $(FIX_BUILD)/synth/frer.log 2>&1 \
	  || { tail -n 30 $(FIX_BUILD)/synth/frer.log; exit 1; }

# -----------------------------------------------------------------------------
# ECO on the routed power ECO database
# -----------------------------------------------------------------------------

# The cones change against release 1.2's synthesized netlist and are mapped
# onto the power ECO's netlist. Margins and repair are those of the arbiter
# ECO. Most new cells replace cells that the change takes out, the FIFO's
# write selects above all, so they are legalized from their start without
# the global placer's spreading, which moved those selects a median 70 um
# from their registers. A cone ends on any net whose function the
# layout already has, so that the recovery engine's decision keeps its
# placed adders and only the logic after them is new, and of several such
# nets it takes the one driven nearest the cone's register. A cell on an
# SRAM's pin starts at that pin. Wires are extracted with the fill in place.
FIX_PLACE_DENSITY =

# Each repair pass reroutes the nets beside the cells that it changes, and
# four passes left two nets within the final slew margin (180, 12, 7 and 6
# cells changed); the fifth changed 4 and left none
FIX_REPAIR_PASSES = 6

flow-run-fix_layout:
	@mkdir -p $(FIX_LAYOUT)
	$(FLOW_PYTHON) flow/scripts/eco_cones.py --reuse --def $(POWER_LAYOUT)/frer.def \
	  --old $(ECO_BUILD)/synth/frer.v --new $(FIX_BUILD)/synth/frer.v --layout $(POWER_LAYOUT)/frer.v --liberty $(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS) \
	  --output $(FIX_LAYOUT)/changes.tcl > $(FIX_LAYOUT)/cones.log; \
	  status=$$?; head -n 1 $(FIX_LAYOUT)/cones.log; exit $$status
	ECO_SLOW_LIBS="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIB) $(FLOW_SRAM_LIBS)" \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/9_power_eco.odb ECO_SDC=constraints/frer_func.sdc \
	  ECO_CHANGES=$(FIX_LAYOUT)/changes.tcl ECO_PREFIX=fix_eco ECO_REPORTS=$(FIX_LAYOUT) \
	  ECO_CHAINS_IN=$(ECO_SCAN_CHAINS) ECO_CHAINS_OUT=$(FIX_SCAN_CHAINS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	  ECO_LEAF_EARLY=$(ECO_LEAF_EARLY) ECO_PLACE_DENSITY=$(FIX_PLACE_DENSITY) ECO_MACRO_PINS=1 ECO_FILLED_EXTRACTION=1 \
	  ECO_REPAIR_PASSES=$(FIX_REPAIR_PASSES) \
	  ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) ECO_FINAL_MARGIN=$(ECO_FINAL_MARGIN) ECO_CUT_OHMS="$(EXTRACT_CUT_OHMS)" \
	  ECO_OUTPUT_ODB=$(FLOW_RESULTS)/10_fix_eco.odb ECO_DEF=$(FLOW_RESULTS)/10_fix_eco.def \
	  ECO_NETLIST=$(FIX_LAYOUT)/frer.v FILL_CELLS="$(ECO_FILL_CELLS)" \
	  PLATFORM_DIR=$(FLOW_PLATFORM) RCX_RULES=$(ECO_RCX_RULES) \
	  FLOW_SCRIPTS=$(CURDIR)/flow/scripts MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	  $(PNR_CMD) flow/scripts/functional_eco.tcl > $(FIX_LAYOUT)/frer_eco.log 2>&1 \
	  || { tail -n 30 $(FIX_LAYOUT)/frer_eco.log; exit 1; }
	grep "^eco:" $(FIX_LAYOUT)/frer_eco.log
	$(FLOW_PYTHON) flow/scripts/eco_cones.py --check --new $(FIX_BUILD)/synth/frer.v --layout $(FIX_LAYOUT)/frer.v \
	  --liberty $(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS) > $(FIX_LAYOUT)/check.log; \
	  status=$$?; cat $(FIX_LAYOUT)/check.log; exit $$status
	cp $(FLOW_RESULTS)/10_fix_eco.def $(FIX_LAYOUT)/frer.def
	$(FLOW_PYTHON) flow/scripts/eco_frozen.py --fix --start $(POWER_LAYOUT)/frer.def --final $(FIX_LAYOUT)/frer.def \
	  --output $(FIX_LAYOUT)/frer_fix_frozen.toml
	klayout -zz -rd design_name=frer -rd in_def=$(FLOW_RESULTS)/10_fix_eco.def -rd in_files="$(ECO_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(FLOW_RESULTS)/10_fix_eco.gds -rd tech_file=$(ECO_KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FIX_LAYOUT)/frer_gds.log 2>&1 \
	  || { tail -n 30 $(FIX_LAYOUT)/frer_gds.log; exit 1; }
	$(FLOW_PYTHON) flow/scripts/gds_pins.py $(FLOW_RESULTS)/10_fix_eco.gds $(FLOW_RESULTS)/10_fix_eco_pins.gds
	$(FLOW_PYTHON) flow/scripts/gds_fill_holes.py $(FLOW_RESULTS)/10_fix_eco_pins.gds $(FIX_LAYOUT)/frer.gds \
	  > $(FIX_LAYOUT)/frer_holes.log 2>&1 || { tail -n 30 $(FIX_LAYOUT)/frer_holes.log; exit 1; }
	tail -n 1 $(FIX_LAYOUT)/frer_holes.log

# The frozen table of the last ECO run, into signoff/, where sign-off's
# rebuilt check holds it equal to a fresh one
fix-frozen: fix-eco
	cp $(FIX_LAYOUT)/frer_fix_frozen.toml signoff/frer_fix_frozen.toml

fix-frozen-check:
	$(FLOW_PYTHON) flow/scripts/eco_frozen.py --fix --start $(POWER_LAYOUT)/frer.def --final $(FIX_LAYOUT)/frer.def \
	  --check signoff/frer_fix_frozen.toml

# -----------------------------------------------------------------------------
# Bench and FIFO test of the patched copies
# -----------------------------------------------------------------------------

FIX_BENCH_RUNS = $(shell test -f $(FIX_SOURCE)/design.json && $(FLOW_PYTHON) -c "import json; \
  print('\n'.join(a.replace(' ', ',') for a in json.load(open('$(FIX_SOURCE)/design.json'))['bench']['plusargs']))")
FIX_SIM = $(MAKE) --no-print-directory sim BENCH_FILES="$(FIX_BENCH)" SIM_CHECKS="$(FIX_SOURCE)/tb/frer_tb_checks.sv" \
          SRAM_MODELS="$(wildcard $(FIX_SOURCE)/tb/models/*.sv)" BENCH_RUNS="$(FIX_BENCH_RUNS)"

# The bench with the new runs, on the mended RTL and on release 1.2's
fix-sim: fix-source
	$(FIX_SIM) BUILD=$(FIX_BUILD)/sim_mended RTL_FILES="$(FIX_RTL)"

fix-sim-before: fix-source eco-source
	$(FIX_SIM) BUILD=$(FIX_BUILD)/sim_before RTL_FILES="$(ECO_RTL)"

FIX_FIFO_RTL = frer_pkg.sv sync_bit.sv rx_fifo.sv

.PHONY: fix-fifo-drop fix-fifo-drop-before
fix-fifo-drop: fix-source
	$(MAKE) --no-print-directory fifo-drop FIFO_DROP_DIR=$(FIX_BUILD)/fifo_drop \
	  FIFO_DROP_RTL="$(addprefix $(FIX_SOURCE)/rtl/,$(FIX_FIFO_RTL))" FIFO_DROP_TB=$(FIX_SOURCE)/tb/rx_fifo_drop_tb.sv

fix-fifo-drop-before: fix-source eco-source
	$(MAKE) --no-print-directory fifo-drop FIFO_DROP_DIR=$(FIX_BUILD)/fifo_drop_before \
	  FIFO_DROP_RTL="$(addprefix $(ECO_SOURCE)/rtl/,$(FIX_FIFO_RTL))" FIFO_DROP_TB=$(FIX_SOURCE)/tb/rx_fifo_drop_tb.sv

# -----------------------------------------------------------------------------
# Project checks on the ECO layout
# -----------------------------------------------------------------------------

FIX_PARASITICS = $(BUILD)/signoff/frer_fix/parasitics

.PHONY: fix-scan-flush fix-reset-check fix-clock-report fix-link-drop-timing fix-handoff

fix-scan-flush:
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_SOURCE="--netlist $(FIX_LAYOUT)/frer.v" \
	  SCAN_FLUSH_CHAINS=$(FIX_SCAN_CHAINS) SCAN_FLUSH_DIR=$(FIX_BUILD)/scan_flush

fix-reset-check: fix-source
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(FIX_LAYOUT)/frer.v" RESET_CHECK_DIR=$(FIX_BUILD)/reset_check \
	  RESET_CHECK_ARGS=+scan_out_data

fix-clock-report:
	@mkdir -p $(FIX_BUILD)/clocks; status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DEF=$(FIX_LAYOUT)/frer.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_SPEF=$(FIX_PARASITICS)/$$corner.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(FIX_BUILD)/clocks/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -v "^\[" $(FIX_BUILD)/clocks/$${mode}_$$corner.log; \
	done; done; exit $$status

# Every port, both frame kinds, the pairs and the steps at a frame's last
# word, with the two corners side by side
fix-link-drop-timing:
	@mkdir -p $(FIX_BUILD)/link_drop; status=0; \
	for corner in $(LINK_DROP_CORNERS); do \
	  $(MAKE) --no-print-directory link-drop-timing LINK_DROP_CORNERS=$$corner LINK_DROP_DEF=$(FIX_LAYOUT)/frer.def \
	    LINK_DROP_NETLIST=$(FIX_LAYOUT)/frer.v LINK_DROP_DIR=$(FIX_BUILD)/link_drop \
	    LINK_DROP_SPEF='$(FIX_PARASITICS)/$$(LINK_DROP_CORNER).spef' > $(FIX_BUILD)/link_drop/$$corner.log 2>&1 \
	    & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach corner,$(LINK_DROP_CORNERS),$(FIX_BUILD)/link_drop/$(corner).log); exit $$status

FIX_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_fix HANDOFF_ODB=$(FLOW_RESULTS)/10_fix_eco.odb \
              HANDOFF_SOURCE=$(FIX_LAYOUT) HANDOFF_LAYOUT=$(FLOW_STAMPS)/fix_layout HANDOFF_CHAINS=$(FIX_SCAN_CHAINS)

fix-handoff: fix-eco
	$(MAKE) --no-print-directory handoff-compare handoff-figures $(FIX_HANDOFF)
