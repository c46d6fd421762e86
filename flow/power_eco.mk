# =============================================================================
# power_eco.mk - Power and area recovery as an ECO on release 1.2
# =============================================================================

POWER_BUILD  = $(BUILD)/power_eco
POWER_LAYOUT = $(POWER_BUILD)/layout
POWER_INPUTS = $(FLOW_STAMPS)/eco_layout flow/scripts/power_eco.tcl flow/scripts/eco_procs.tcl $(POWER_TRIAL_HOOK) \
               flow/scripts/handoff_spef.tcl \
               flow/scripts/route_check.tcl flow/scripts/pre_grt_hook.tcl flow/scripts/tie_padding.tcl \
               flow/scripts/eco_frozen.py flow/scripts/gds_pins.py flow/scripts/gds_fill_holes.py \
               constraints/frer_func.sdc constraints/frer_shift.sdc $(wildcard constraints/common/*.sdc) \
               flow/power_eco.mk

.PHONY: power-eco power-frozen flow-run-power_layout
power-eco: functional-eco
	$(call flow_stage,power_layout,$(POWER_INPUTS))

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

# The stage times both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
# on parasitics extracted as sign-off extracts them. On the release 1.2
# layout, over sign-off's 1,000 worst endpoints of each mode, corner and
# side, the stage read setup at most 0.036 ns and hold at most 0.012 ns
# (ss), 0.008 ns (tt) and 0.006 ns (ff) above sign-off (make power-margins).
# The margins round these up to 10 ps, so that sign-off reads at least zero
# where the stage reads its floor. The trials time the changed nets without
# wires, so they keep a guard band of 0.03 ns above the margins, which the
# routed layout must then meet.
POWER_SETUP_MARGIN        = 0.04
POWER_HOLD_MARGIN_SLOW    = 0.02
POWER_HOLD_MARGIN_TYPICAL = 0.01
POWER_HOLD_MARGIN_FAST    = 0.01
POWER_ROUTE_GUARD         = 0.03

# Changed nets end 5 % under the slew limit of the constraints, and a change
# is tried only if its estimated slew stays under 85 % of that
POWER_SLEW_LIMIT   = 0.5
POWER_FINAL_MARGIN = 5

# An antenna that the router's bridges and the taking back of changes can't
# cure gets this diode
POWER_DIODE_CELL = sky130_fd_sc_hd__diode_2

# -----------------------------------------------------------------------------
# ECO on the routed release 1.2 database
# -----------------------------------------------------------------------------

POWER_TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_ENV = POWER_SLOW_LIBS="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" POWER_TYPICAL_LIBS="$(POWER_TYPICAL_LIB) $(FLOW_SRAM_LIBS)" \
  POWER_FAST_LIBS="$(ECO_FAST_LIB) $(FLOW_SRAM_LIBS)" POWER_INPUT_ODB=$(FLOW_RESULTS)/8_functional_eco.odb \
  POWER_FUNC_SDC=constraints/frer_func.sdc POWER_SHIFT_SDC=constraints/frer_shift.sdc \
  POWER_HOLD_MARGIN_SLOW=$(POWER_HOLD_MARGIN_SLOW) POWER_HOLD_MARGIN_TYPICAL=$(POWER_HOLD_MARGIN_TYPICAL) \
  POWER_HOLD_MARGIN_FAST=$(POWER_HOLD_MARGIN_FAST) POWER_SETUP_MARGIN=$(POWER_SETUP_MARGIN) POWER_ROUTE_GUARD=$(POWER_ROUTE_GUARD) \
  POWER_SLEW_LIMIT=$(POWER_SLEW_LIMIT) POWER_FINAL_MARGIN=$(POWER_FINAL_MARGIN) POWER_DIODE_CELL=$(POWER_DIODE_CELL) \
  POWER_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_ABSTRACTS)" POWER_CUT_OHMS="$(EXTRACT_CUT_OHMS)" \
  POWER_SLOW_RULES=$(HANDOFF_RULES).max.calibre POWER_TYPICAL_RULES=$(HANDOFF_RULES).nom.calibre \
  POWER_FAST_RULES=$(HANDOFF_RULES).min.calibre FILL_CELLS="$(ECO_FILL_CELLS)" PLATFORM_DIR=$(FLOW_PLATFORM) \
  FLOW_SCRIPTS=$(CURDIR)/flow/scripts POWER_TRIAL_HOOK=$(CURDIR)/$(POWER_TRIAL_HOOK) \
  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5

flow-run-power_layout:
	@mkdir -p $(POWER_LAYOUT)
	$(POWER_ENV) POWER_REPORTS=$(POWER_LAYOUT) \
	  POWER_OUTPUT_ODB=$(FLOW_RESULTS)/9_power_eco.odb POWER_DEF=$(FLOW_RESULTS)/9_power_eco.def \
	  POWER_NETLIST=$(POWER_LAYOUT)/frer.v $(PNR_CMD) flow/scripts/power_eco.tcl > $(POWER_LAYOUT)/frer_power.log 2>&1 \
	  || { tail -n 30 $(POWER_LAYOUT)/frer_power.log; exit 1; }
	grep "^eco:" $(POWER_LAYOUT)/frer_power.log
	cp $(FLOW_RESULTS)/9_power_eco.def $(POWER_LAYOUT)/frer.def
	$(FLOW_PYTHON) flow/scripts/eco_frozen.py --power --start $(ECO_LAYOUT)/frer.def --final $(POWER_LAYOUT)/frer.def \
	  --output $(POWER_LAYOUT)/frer_power_frozen.toml
	klayout -zz -rd design_name=frer -rd in_def=$(FLOW_RESULTS)/9_power_eco.def -rd in_files="$(ECO_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(FLOW_RESULTS)/9_power_eco.gds -rd tech_file=$(ECO_KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(POWER_LAYOUT)/frer_gds.log 2>&1 \
	  || { tail -n 30 $(POWER_LAYOUT)/frer_gds.log; exit 1; }
	$(FLOW_PYTHON) flow/scripts/gds_pins.py $(FLOW_RESULTS)/9_power_eco.gds $(FLOW_RESULTS)/9_power_eco_pins.gds
	$(FLOW_PYTHON) flow/scripts/gds_fill_holes.py $(FLOW_RESULTS)/9_power_eco_pins.gds $(POWER_LAYOUT)/frer.gds \
	  > $(POWER_LAYOUT)/frer_holes.log 2>&1 || { tail -n 30 $(POWER_LAYOUT)/frer_holes.log; exit 1; }
	tail -n 1 $(POWER_LAYOUT)/frer_holes.log

# Worst endpoints of every scene on the release 1.2 layout as the stage reads
# them, against sign-off's reports of that layout from make signoff, which
# this target does not run
POWER_MARGINS = $(POWER_BUILD)/margins

.PHONY: power-margins
power-margins:
	@mkdir -p $(POWER_MARGINS)
	$(POWER_ENV) POWER_REPORTS=$(POWER_MARGINS) POWER_MEASURE=$(POWER_MARGINS)/stage.tsv \
	  $(PNR_CMD) flow/scripts/power_eco.tcl > $(POWER_MARGINS)/stage.log 2>&1 || { tail -n 30 $(POWER_MARGINS)/stage.log; exit 1; }
	$(FLOW_PYTHON) scripts/stage_margins.py --stage $(POWER_MARGINS)/stage.tsv --signoff $(BUILD)/signoff/frer_eco/timing \
	  --worst 1000

# The frozen table of the power sign-off lists the cells that the ECO took
# out or resized. This copies the list of the last run into signoff/.
power-frozen: power-eco
	cp $(POWER_LAYOUT)/frer_power_frozen.toml signoff/frer_power_frozen.toml

# The committed table against the two DEFs: its names and its counts, that
# of the cells resized in place included, and no cell moved
.PHONY: power-frozen-check
power-frozen-check:
	$(FLOW_PYTHON) flow/scripts/eco_frozen.py --power --start $(ECO_LAYOUT)/frer.def --final $(POWER_LAYOUT)/frer.def \
	  --check signoff/frer_power_frozen.toml

# -----------------------------------------------------------------------------
# Project checks on the power ECO layout
# -----------------------------------------------------------------------------

POWER_PARASITICS = $(BUILD)/signoff/frer_power/parasitics

.PHONY: power-scan-flush power-reset-check power-clock-report power-link-drop-timing power-hold-cells power-hold-table

# The chains keep their order, so the functional ECO's list serves
power-scan-flush:
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_SOURCE="--netlist $(POWER_LAYOUT)/frer.v" \
	  SCAN_FLUSH_CHAINS=$(ECO_SCAN_CHAINS) SCAN_FLUSH_DIR=$(POWER_BUILD)/scan_flush

# The four-state reset check runs on the routed netlist of the power ECO
power-reset-check: eco-source
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(POWER_LAYOUT)/frer.v" RESET_CHECK_DIR=$(POWER_BUILD)/reset_check \
	  RESET_CHECK_ARGS=+scan_out_data

power-clock-report:
	@mkdir -p $(POWER_BUILD)/clocks; status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DEF=$(POWER_LAYOUT)/frer.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_SPEF=$(POWER_PARASITICS)/$$corner.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(POWER_BUILD)/clocks/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -v "^\[" $(POWER_BUILD)/clocks/$${mode}_$$corner.log; \
	done; done; exit $$status

# Every port, both frame kinds and the pairs of ports that drop together,
# with the two corners side by side. The steps at a frame's last word find
# the FIFO fault of release 1.2's RTL (design review, F2) and run on the
# FIFO and recovery ECO's layout.
power-link-drop-timing:
	@mkdir -p $(POWER_BUILD)/link_drop; status=0; \
	for corner in $(LINK_DROP_CORNERS); do \
	  $(MAKE) --no-print-directory link-drop-timing LINK_DROP_CORNERS=$$corner LINK_DROP_DEF=$(POWER_LAYOUT)/frer.def \
	    LINK_DROP_LAST_ss_100C_1v60= LINK_DROP_LAST_ff_n40C_1v95= \
	    LINK_DROP_NETLIST=$(POWER_LAYOUT)/frer.v LINK_DROP_DIR=$(POWER_BUILD)/link_drop \
	    LINK_DROP_SPEF='$(POWER_PARASITICS)/$$(LINK_DROP_CORNER).spef' > $(POWER_BUILD)/link_drop/$$corner.log 2>&1 \
	    & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach corner,$(LINK_DROP_CORNERS),$(POWER_BUILD)/link_drop/$(corner).log); exit $$status

# -----------------------------------------------------------------------------
# Hand-off views of the power ECO layout
# -----------------------------------------------------------------------------

POWER_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_power HANDOFF_ODB=$(FLOW_RESULTS)/9_power_eco.odb \
                HANDOFF_SOURCE=$(POWER_LAYOUT) HANDOFF_LAYOUT=$(FLOW_STAMPS)/power_layout HANDOFF_CHAINS=$(ECO_SCAN_CHAINS)

.PHONY: power-handoff
power-handoff: power-eco
	$(MAKE) --no-print-directory handoff-compare handoff-figures $(POWER_HANDOFF)

# -----------------------------------------------------------------------------
# Census of the release 1.2 layout
# -----------------------------------------------------------------------------

# Power by group, setup slack and cell sizes, and every hold cell, from the
# release 1.2 ECO layout and the outputs of its sign-off run (make signoff),
# which this target does not run
CENSUS_DIR     = $(BUILD)/census
CENSUS_SIGNOFF = $(BUILD)/signoff/frer_eco
CENSUS_LIBS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
CENSUS_SRAMS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CENSUS_VIEWS   = func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95

.PHONY: power-census
power-census:
	@mkdir -p $(CENSUS_DIR)/power $(CENSUS_DIR)/setup $(CENSUS_DIR)/views
	@for file in $(ECO_LAYOUT)/frer.def $(CENSUS_SIGNOFF)/report.json $(CENSUS_SIGNOFF)/power/instances.tsv; do \
	  test -f $$file || { echo "power-census: FAIL, no $$file"; exit 1; }; done
	$(FLOW_PYTHON) scripts/power_census.py --def $(ECO_LAYOUT)/frer.def \
	  --lef $(FLOW_CELL_LEF) $(FLOW_SRAM_LEFS) \
	  --liberty $(CENSUS_LIBS)tt_025C_1v80.lib $(foreach sram,$(FLOW_SRAMS),$(CENSUS_SRAMS)/lib/$(sram)_TT_1p8V_25C.lib) \
	  --sdc $(CENSUS_SIGNOFF)/timing/func/tt_025C_1v80/effective.sdc $(CENSUS_SIGNOFF)/timing/shift/tt_025C_1v80/effective.sdc \
	  --power $(CENSUS_SIGNOFF)/power/instances.tsv --report $(CENSUS_SIGNOFF)/report.json \
	  --limits signoff/frer.limits.toml --output $(CENSUS_DIR)/power > $(CENSUS_DIR)/power/census.log 2>&1 \
	  || { tail -n 20 $(CENSUS_DIR)/power/census.log; exit 1; }
	@status=0; for mode in func shift; do \
	  CENSUS_DEF=$(ECO_LAYOUT)/frer.def CENSUS_SPEF=$(CENSUS_SIGNOFF)/parasitics/ss_100C_1v60.spef CENSUS_MODE=$$mode \
	    CENSUS_OUTPUT=$(CENSUS_DIR)/setup/$${mode}_cells.tsv \
	    openroad -no_init -no_splash -threads 4 -exit scripts/setup_census.tcl > $(CENSUS_DIR)/setup/$${mode}_cells.log 2>&1 \
	    & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(FLOW_PYTHON) scripts/setup_census.py --cells func=$(CENSUS_DIR)/setup/func_cells.tsv shift=$(CENSUS_DIR)/setup/shift_cells.tsv \
	  --signoff $(CENSUS_SIGNOFF)/report.json \
	  --sdc func=$(CENSUS_SIGNOFF)/timing/func/ss_100C_1v60/effective.sdc shift=$(CENSUS_SIGNOFF)/timing/shift/ss_100C_1v60/effective.sdc \
	  --groups $(CENSUS_DIR)/power/groups.tsv --liberty $(CENSUS_LIBS)ss_100C_1v60.lib --output $(CENSUS_DIR)/setup \
	  > $(CENSUS_DIR)/setup/census.log 2>&1 || { tail -n 20 $(CENSUS_DIR)/setup/census.log; exit 1; }
	@status=0; for mode in func shift; do \
	  CENSUS_DEF=$(ECO_LAYOUT)/frer.def CENSUS_SPEF=$(CENSUS_SIGNOFF)/parasitics/ss_100C_1v60.spef CENSUS_MODE=$$mode \
	    CENSUS_RESIZE=$(CENSUS_DIR)/setup/resize.tsv CENSUS_KEPT=$(CENSUS_DIR)/setup/$${mode}_kept.tsv \
	    openroad -no_init -no_splash -threads 4 -exit scripts/setup_census.tcl > $(CENSUS_DIR)/setup/$${mode}_trial.log 2>&1 \
	    & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(FLOW_PYTHON) scripts/setup_census.py --cells func=$(CENSUS_DIR)/setup/func_cells.tsv shift=$(CENSUS_DIR)/setup/shift_cells.tsv \
	  --signoff $(CENSUS_SIGNOFF)/report.json \
	  --sdc func=$(CENSUS_SIGNOFF)/timing/func/ss_100C_1v60/effective.sdc shift=$(CENSUS_SIGNOFF)/timing/shift/ss_100C_1v60/effective.sdc \
	  --kept func=$(CENSUS_DIR)/setup/func_kept.tsv shift=$(CENSUS_DIR)/setup/shift_kept.tsv \
	  --groups $(CENSUS_DIR)/power/groups.tsv --liberty $(CENSUS_LIBS)ss_100C_1v60.lib --output $(CENSUS_DIR)/setup \
	  > $(CENSUS_DIR)/setup/census.log 2>&1 || { tail -n 20 $(CENSUS_DIR)/setup/census.log; exit 1; }
	@status=0; for view in $(CENSUS_VIEWS); do \
	  mode=$${view%%_*}; corner=$${view#*_}; \
	  HOLD_DEF=$(ECO_LAYOUT)/frer.def HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	    HOLD_SPEF=$(CENSUS_SIGNOFF)/parasitics/$$corner.spef HOLD_SRAM_LIBS=$(FLOW_BUILD)/lib \
	    HOLD_OUT=$(CENSUS_DIR)/views/$$view.tsv \
	    openroad -no_init -no_splash -threads 1 -exit scripts/hold_census.tcl > $(CENSUS_DIR)/views/$$view.log 2>&1 \
	    & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(FLOW_PYTHON) scripts/hold_census.py --views $(CENSUS_DIR)/views --def $(ECO_LAYOUT)/frer.def \
	  --power $(CENSUS_SIGNOFF)/power/instances.tsv --signoff-timing $(CENSUS_SIGNOFF)/timing \
	  --chains $(ECO_SCAN_CHAINS) --out $(CENSUS_DIR)/hold_census.tsv > $(CENSUS_DIR)/hold_census.txt \
	  || { tail -n 20 $(CENSUS_DIR)/hold_census.txt; exit 1; }
	@cat $(CENSUS_DIR)/power/census.log $(CENSUS_DIR)/setup/census.log; head -n 40 $(CENSUS_DIR)/hold_census.txt

# -----------------------------------------------------------------------------
# Hold cell goal
# -----------------------------------------------------------------------------

# Release 1.2 carries 1,483 hold cells by this count. The census found 726 of
# them removable together with 0.10 ns of hold left at every view.
POWER_HOLD_GOAL = 757

power-hold-cells:
	$(FLOW_PYTHON) scripts/hold_cells.py $(POWER_LAYOUT)/frer.def --max $(POWER_HOLD_GOAL)

# Kept hold cells of the last ECO run by census group, with the reason that
# kept each
power-hold-table:
	$(FLOW_PYTHON) scripts/hold_kept.py --kept $(POWER_LAYOUT)/hold_kept.tsv --census $(CENSUS_DIR)/hold_census.tsv \
	  --def $(POWER_LAYOUT)/frer.def

# Power by group on the power ECO layout, from its own sign-off run
POWER_GROUPS_DIR = $(POWER_BUILD)/groups

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_GROUPS_DIR)
	$(FLOW_PYTHON) scripts/power_census.py --def $(POWER_LAYOUT)/frer.def \
	  --lef $(FLOW_CELL_LEF) $(FLOW_SRAM_LEFS) \
	  --liberty $(CENSUS_LIBS)tt_025C_1v80.lib $(foreach sram,$(FLOW_SRAMS),$(CENSUS_SRAMS)/lib/$(sram)_TT_1p8V_25C.lib) \
	  --sdc $(BUILD)/signoff/frer_power/timing/func/tt_025C_1v80/effective.sdc \
	        $(BUILD)/signoff/frer_power/timing/shift/tt_025C_1v80/effective.sdc \
	  --power $(BUILD)/signoff/frer_power/power/instances.tsv --report $(BUILD)/signoff/frer_power/report.json \
	  --limits signoff/frer.limits.toml --output $(POWER_GROUPS_DIR) > $(POWER_GROUPS_DIR)/census.log 2>&1 \
	  || { tail -n 20 $(POWER_GROUPS_DIR)/census.log; exit 1; }
	@head -n 40 $(POWER_GROUPS_DIR)/census.log
