# ==============================================================================
# Makefile - Simulation, layout, hand-off and sign-off targets
# ==============================================================================

BUILD   ?= build
THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all lint sim signoff clock-levels readme-picture ci ci-function ci-eco-function ci-power-config ci-fix-function ci-fix-fifo ci-sim ci-place ci-floorplan ci-placed ci-equiv ci-early ci-reset clean
all: eco functional-eco power-eco fix-eco

# ------------------------------------------------------------------------------
# Sources, from design.json
# ------------------------------------------------------------------------------

RTL_FILES   := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS  := $(shell python3 -c "import json;print('\n'.join(a.replace(' ',',') for a in json.load(open('design.json'))['bench']['plusargs']))")
SRAM_MODELS := $(wildcard tb/models/*.sv)
SIM_CHECKS  := tb/frer_tb_checks.sv
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS  := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# ------------------------------------------------------------------------------
# RTL lint and testbench (Verilator)
# ------------------------------------------------------------------------------

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall $(SIM_DEFINES) scripts/lint.vlt $(KIT_MODELS) $(SRAM_MODELS) $(RTL_FILES) \
	  --top-module frer > $(BUILD)/lint.log 2>&1; \
	status=$$?; cat $(BUILD)/lint.log; test $$status -eq 0 && ! grep -q "^%Warning\|^%Error" $(BUILD)/lint.log

$(BUILD)/sim/frer_sim: $(RTL_FILES) $(BENCH_FILES) $(SIM_CHECKS) $(SRAM_MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal $(SIM_DEFINES) $(KIT_MODELS) $(SRAM_MODELS) \
	  $(RTL_FILES) $(BENCH_FILES) $(SIM_CHECKS) --top-module frer_tb -Mdir $(BUILD)/sim/obj -o ../frer_sim >$(BUILD)/sim/build.log

sim: $(BUILD)/sim/frer_sim
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  $(BUILD)/sim/frer_sim $$args +period_ns=12.8 > $(BUILD)/sim/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log 2>&1; \
	  if grep -v '^- ' $(BUILD)/sim/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log | tail -n 1 | grep -qx "BENCH PASS"; then \
	    pass=$$((pass+1)); echo "PASS $$run"; else fail=$$((fail+1)); echo "FAIL $$run"; fi; \
	done; \
	echo "sim: $$pass passed, $$fail failed"; test $$fail -eq 0

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?= --record

# The clock reports of every layout fail on a tree over its limit, unless the
# miss is listed open in signoff/pending at a figure that the tree does not
# pass (power_core_tree_insertion: the core tree at 3.505 ns)
export CLOCK_LISTED = core 3.505

# Four sign-off runs, two at a time. The arbiter ECO's runs while the power
# ECO and the FIFO and recovery ECO are built, and that ECO's beside it. The
# power ECO's and release 1.1's each start as a slot frees. The project's
# checks on each ECO layout
# follow its own sign-off, whose parasitics the clock reports and link-drop
# runs read. Every step runs, and the target fails if any of them failed.
SIGNOFF_POWER_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_FIX_ARGS   ?= $(SIGNOFF_ARGS)

signoff: eco functional-eco
	@status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/frer_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/frer_eco \
	  > $(BUILD)/signoff/frer_eco.log 2>&1 & change=$$!; \
	$(MAKE) --no-print-directory power-eco || status=1; \
	$(MAKE) --no-print-directory fix-eco || status=1; \
	signoff run signoff/frer_fix.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FIX_ARGS) --out $(BUILD)/signoff/frer_fix \
	  > $(BUILD)/signoff/frer_fix.log 2>&1 & fix=$$!; \
	wait $$change || status=1; \
	signoff run signoff/frer_power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_POWER_ARGS) --out $(BUILD)/signoff/frer_power \
	  > $(BUILD)/signoff/frer_power.log 2>&1 & power=$$!; \
	echo "== signoff frer_eco"; grep -v "^PASS\|^N/A" $(BUILD)/signoff/frer_eco.log | tail -n 40; \
	$(MAKE) --no-print-directory eco-scan-flush || status=1; \
	$(MAKE) --no-print-directory eco-reset-check || status=1; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	$(MAKE) --no-print-directory eco-link-drop-timing || status=1; \
	wait $$fix || status=1; \
	signoff run signoff/frer.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/frer \
	  > $(BUILD)/signoff/frer.log 2>&1 & release=$$!; \
	echo "== signoff frer_fix"; grep -v "^PASS\|^N/A" $(BUILD)/signoff/frer_fix.log | tail -n 40; \
	$(MAKE) --no-print-directory fix-frozen-check || status=1; \
	$(MAKE) --no-print-directory fix-fifo-drop || status=1; \
	$(MAKE) --no-print-directory fix-scan-flush || status=1; \
	$(MAKE) --no-print-directory fix-reset-check || status=1; \
	$(MAKE) --no-print-directory fix-clock-report || status=1; \
	$(MAKE) --no-print-directory fix-link-drop-timing || status=1; \
	wait $$power || status=1; \
	echo "== signoff frer_power"; grep -v "^PASS\|^N/A" $(BUILD)/signoff/frer_power.log | tail -n 40; \
	$(MAKE) --no-print-directory power-hold-cells || status=1; \
	$(MAKE) --no-print-directory power-frozen-check || status=1; \
	$(MAKE) --no-print-directory power-scan-flush || status=1; \
	$(MAKE) --no-print-directory power-reset-check || status=1; \
	$(MAKE) --no-print-directory power-clock-report || status=1; \
	$(MAKE) --no-print-directory power-link-drop-timing || status=1; \
	wait $$release || status=1; \
	echo "== signoff frer"; grep -v "^PASS\|^N/A" $(BUILD)/signoff/frer.log | tail -n 40; \
	exit $$status

# ------------------------------------------------------------------------------
# Levels, leaf clusters and hold cells of the core clock tree
# ------------------------------------------------------------------------------

# Tree-stage DEF on placement estimates, and the routed DEF with sign-off's
# parasitics at both corners (hold cells grouped by clock branch). Reports in
# $(BUILD)/clock_levels; the target fails if a run fails.
CLOCK_LEVELS_DIR ?= $(BUILD)/clock_levels
clock-levels:
	@mkdir -p $(CLOCK_LEVELS_DIR); status=0; \
	CLOCK_DEF=$(FLOW_BUILD)/cts/frer.def CLOCK_CORNER=ss_100C_1v60 \
	  openroad -no_init -no_splash -exit scripts/clock_tree_levels.tcl > $(CLOCK_LEVELS_DIR)/tree_stage_ss.log 2>&1 || status=1; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef CLOCK_HOLD=1 \
	    openroad -no_init -no_splash -exit scripts/clock_tree_levels.tcl > $(CLOCK_LEVELS_DIR)/routed_$$corner.log 2>&1 || status=1; \
	done; \
	for log in $(CLOCK_LEVELS_DIR)/*.log; do echo "== $$log"; grep -v "^\[" $$log | grep -v "^Stack\|^ *[0-9]*# "; done; exit $$status

# ------------------------------------------------------------------------------
# Layout picture of the README, from the FIFO and recovery ECO layout
# ------------------------------------------------------------------------------

readme-picture: fix-eco
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FIX_LAYOUT)/frer.def PICTURE_PNG=$(BUILD)/picture/frer.png \
	  PICTURE_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_ABSTRACTS)" \
	  openroad -no_init -no_splash -exit flow/scripts/final_picture.tcl > $(BUILD)/picture/frer.log 2>&1
	convert $(BUILD)/picture/frer.png -resize 480x -colors 32 PNG8:runs/frer_layout.png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_DIR    = $(BUILD)/ci
CI_CHECKS = ci-function ci-eco-function ci-power-config ci-fix-function ci-fix-fifo ci-sim ci-place ci-floorplan ci-placed ci-equiv ci-early ci-reset
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	@mkdir -p $(CI_DIR); pass=0; fail=0; failed=""; \
	for check in $(CI_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CI_DIR)/$$check.log 2>&1; then \
	    pass=$$((pass+1)); verdict=PASS; \
	  else \
	    fail=$$((fail+1)); verdict=FAIL; failed="$$failed $$check"; \
	  fi; \
	  echo "$$verdict $$check ($$(( $$(date +%s) - start )) s)"; \
	  if [ $$verdict = FAIL ]; then tail -n 30 $(CI_DIR)/$$check.log; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-function:
	signoff run signoff/frer.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_DIR)/function

# The arbiter ECO's description and bench, on the patched copies
ci-eco-function: eco-source
	signoff run signoff/frer_eco.toml --only design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/eco_function

# The power ECO's configuration, with its frozen table and goals, must read
ci-power-config:
	signoff validate signoff/frer_power.toml

# The FIFO and recovery ECO's description and bench, on the patched copies,
# and the FIFO's test at a link drop
ci-fix-function: fix-source
	signoff run signoff/frer_fix.toml --only design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/fix_function

ci-fix-fifo: fix-fifo-drop

# The bench with the checks bound into the RTL, which sign-off's own bench
# runs cannot hold
ci-sim: sim

ci-place: place

ci-floorplan: check-floorplan

# The flow's SDC and the functional one are held here. Shift mode's
# completeness is left to sign-off's own check of its constraints.
ci-placed: place
	for sdc in constraints/frer_flow.sdc constraints/frer_func.sdc; do \
	  echo "== $$sdc"; \
	  CHECK_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEFS)" \
	  CHECK_LIBS="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" \
	  CHECK_DEF=$(FLOW_BUILD)/place/frer.def CHECK_SDC=$$sdc \
	  openroad -no_init -no_splash -exit scripts/check_placed.tcl || exit 1; \
	done

ci-equiv: equiv

ci-early: place
	signoff run signoff/frer.toml --early $(FLOW_BUILD)/place/frer.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/early

ci-reset: reset-check

# ------------------------------------------------------------------------------
# Tool commands, layout flow and protocol models
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/functional_eco.mk
include flow/power_eco.mk
include flow/fix_eco.mk
include flow/handoff.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/sim $(BUILD)/lint.log
