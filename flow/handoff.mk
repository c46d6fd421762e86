# =============================================================================
# handoff.mk - Views handed to chip integration
# =============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_ODB     ?= $(FLOW_RESULTS)/7_eco.odb
HANDOFF_SOURCE  ?= $(FLOW_BUILD)/eco
HANDOFF_DEF      = $(HANDOFF_SOURCE)/frer.def
HANDOFF_LAYOUT  ?= $(FLOW_STAMPS)/eco
HANDOFF_CHAINS  ?= $(FLOW_RESULTS)/3_scan_chains.txt
HANDOFF_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 3
HANDOFF_PYTHON  ?= $(FLOW_PYTHON)

# -----------------------------------------------------------------------------
# Kit files and extraction settings
# -----------------------------------------------------------------------------

# The SRAMs have a typical view only. It is read unchanged at every corner,
# as sign-off reads it.
HANDOFF_CELLS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
HANDOFF_SRAM_LIBS = $(FLOW_SRAM_VIEWS)
handoff_libs      = $(HANDOFF_CELLS)$(1).lib $(HANDOFF_SRAM_LIBS)

# Sign-off extracts in OpenROAD from the routed DEF, with the kit's maximum,
# minimum and nominal RC rules at the slow, fast and typical corners. The
# technology LEF has no cut resistance, so each via layer gets the kit's
# value per cut.
HANDOFF_EXTRACTOR = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_LEFS      = $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_ABSTRACTS)
HANDOFF_RULES     = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min
HANDOFF_CUT_OHMS  = $(EXTRACT_CUT_OHMS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The functional SDC counts port budgets from registers of the built tree,
# whose arrival differs by corner, so each corner gets its own plain file.
# Shift mode names no such register, and one file serves every corner.
HANDOFF_VIEWS = frer.gds frer.lef frer.v frer_pg.v \
                $(foreach corner,$(HANDOFF_CORNERS),frer_$(corner).spef frer_$(corner).lib frer_func_$(corner).sdc) \
                frer_shift.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
HANDOFF_SLACK = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc_func_$(corner).slack) \
                $(HANDOFF_DIR)/sdc_shift_ss_100C_1v60.slack

.PHONY: handoff handoff-views handoff-compare handoff-figures
handoff handoff-views handoff-compare handoff-figures: PNR_THREADS = $(HANDOFF_THREADS)

# Every view is checked after the build, so an empty file fails the target
# even where make would not rebuild it
handoff: eco
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views || exit 1; \
	$(HANDOFF_PYTHON) flow/scripts/handoff_check.py --dir $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) \
	  --slack $(HANDOFF_SLACK) > $(HANDOFF_DIR)/check.log 2>&1; \
	status=$$?; \
	cat $(HANDOFF_DIR)/check.log; \
	echo "handoff: $$(( $$(date +%s) - start )) s"; \
	exit $$status

handoff-views: $(HANDOFF_FILES) $(HANDOFF_SLACK)

# -----------------------------------------------------------------------------
# Layout and netlist
# -----------------------------------------------------------------------------

# The ECO stage's stream has the pin shapes on the drawing datatype as well,
# and its netlist is the one that sign-off judged
$(HANDOFF_DIR)/frer.gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/frer.gds $@

$(HANDOFF_DIR)/frer.v: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/frer.v $@

$(HANDOFF_DIR)/frer.lef $(HANDOFF_DIR)/frer_pg.v &: $(HANDOFF_LAYOUT) flow/scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_DIR)/frer.lef HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/frer_pg.v \
	  $(PNR_CMD) flow/scripts/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/views.log; exit 1; }

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/frer_%.spef: $(HANDOFF_LAYOUT) flow/scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_DIR)
	test -n "$(HANDOFF_RC_$*)"
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_CUT_OHMS="$(HANDOFF_CUT_OHMS)" \
	  HANDOFF_RULES=$(HANDOFF_RULES).$(HANDOFF_RC_$*).calibre HANDOFF_SPEF=$@.tmp \
	  $(HANDOFF_EXTRACTOR) flow/scripts/handoff_spef.tcl > $(HANDOFF_DIR)/spef_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/spef_$*.log; exit 1; }
	grep -q "^\*D_NET" $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output
$(HANDOFF_DIR)/frer_%.lib: $(HANDOFF_DIR)/frer_%.spef flow/scripts/handoff_model.tcl constraints/frer_model.sdc
	HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$< \
	  HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  $(PNR_CMD) flow/scripts/handoff_model.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_DIR)/model_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each SDC is written with the original's worst slack per path group, then
# read back alone in a fresh session, which must give the same. Both run in
# sign-off's timer on the routed DEF, because the router's timer picks
# another reference register for the port budgets and times a reference pin
# with its own common-path credit.
HANDOFF_TIMER      = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SDC_INPUTS = flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl \
                     flow/scripts/handoff_slack.tcl $(FLOW_SDC_FILES)

define handoff_sdc
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(3))" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/frer_$(3).spef HANDOFF_SOURCE_SDC=constraints/frer_$(2).sdc \
	  HANDOFF_SDC=$(1) HANDOFF_SLACK=$(HANDOFF_DIR)/sdc_$(2)_$(3).slack \
	  $(HANDOFF_TIMER) flow/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$(2)_$(3).log 2>&1 \
	  || { rm -f $(1); tail -n 20 $(HANDOFF_DIR)/sdc_$(2)_$(3).log; exit 1; }
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(3))" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/frer_$(3).spef HANDOFF_SDC=$(1) \
	  HANDOFF_SLACK=$(HANDOFF_DIR)/sdc_$(2)_$(3).readback \
	  $(HANDOFF_TIMER) flow/scripts/handoff_sdc_check.tcl > $(HANDOFF_DIR)/sdc_$(2)_$(3).readback.log 2>&1 \
	  || { rm -f $(1); tail -n 20 $(HANDOFF_DIR)/sdc_$(2)_$(3).readback.log; exit 1; }
endef

$(HANDOFF_DIR)/frer_func_%.sdc $(HANDOFF_DIR)/sdc_func_%.slack &: $(HANDOFF_DIR)/frer_%.spef $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(HANDOFF_DIR)/frer_func_$*.sdc,func,$*)

$(HANDOFF_DIR)/frer_shift.sdc $(HANDOFF_DIR)/sdc_shift_ss_100C_1v60.slack &: \
    $(HANDOFF_DIR)/frer_ss_100C_1v60.spef $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(HANDOFF_DIR)/frer_shift.sdc,shift,ss_100C_1v60)

# -----------------------------------------------------------------------------
# Models against the block
# -----------------------------------------------------------------------------

# Port setup, hold, clock-to-output and clock latency of the block and of its
# model at each corner, in sessions of their own
HANDOFF_COMPARE_DIR = $(HANDOFF_DIR)/compare

handoff-compare: handoff
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LIBS="$(HANDOFF_CELLS)$$corner.lib $(HANDOFF_SRAM_LIBS)" HANDOFF_ODB=$(HANDOFF_ODB) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/frer_$$corner.spef HANDOFF_CORNER=$$corner HANDOFF_SIDE=block \
	    HANDOFF_TABLE=$(HANDOFF_COMPARE_DIR)/block_$$corner.tsv HANDOFF_WRAPPER=$(HANDOFF_COMPARE_DIR)/frer_top.v \
	    $(PNR_CMD) flow/scripts/handoff_compare.tcl > $(HANDOFF_COMPARE_DIR)/block_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_COMPARE_DIR)/block_$$corner.log; exit 1; }; \
	  HANDOFF_LIBS="" HANDOFF_MODEL=$(HANDOFF_DIR)/frer_$$corner.lib HANDOFF_CORNER=$$corner HANDOFF_SIDE=model \
	    HANDOFF_TABLE=$(HANDOFF_COMPARE_DIR)/model_$$corner.tsv HANDOFF_WRAPPER=$(HANDOFF_COMPARE_DIR)/frer_top.v \
	    $(PNR_CMD) flow/scripts/handoff_compare.tcl > $(HANDOFF_COMPARE_DIR)/model_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_COMPARE_DIR)/model_$$corner.log; exit 1; }; \
	done
	$(HANDOFF_PYTHON) flow/scripts/handoff_compare.py --dir $(HANDOFF_COMPARE_DIR) --corners $(HANDOFF_CORNERS) \
	  > $(HANDOFF_COMPARE_DIR)/compare.txt; status=$$?; cat $(HANDOFF_COMPARE_DIR)/compare.txt; exit $$status

# -----------------------------------------------------------------------------
# Integration figures
# -----------------------------------------------------------------------------

# Clock latency at every clock pin in both modes at the slow and fast
# corners, and the scan chains, from the final layout. The first session
# also reads the chain file.
HANDOFF_FIGURE_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_FIGURES_DIR    = $(HANDOFF_DIR)/figures

handoff-figures: handoff
	@mkdir -p $(HANDOFF_FIGURES_DIR)
	@chains=$(HANDOFF_CHAINS); \
	for corner in $(HANDOFF_FIGURE_CORNERS); do for mode in func shift; do \
	  HANDOFF_LIBS="$(HANDOFF_CELLS)$$corner.lib $(HANDOFF_SRAM_LIBS)" HANDOFF_ODB=$(HANDOFF_ODB) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/frer_$$corner.spef HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_SCAN_CHAINS=$$chains HANDOFF_FIGURES=$(HANDOFF_FIGURES_DIR) \
	    $(PNR_CMD) flow/scripts/handoff_figures.tcl > $(HANDOFF_FIGURES_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_FIGURES_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  chains=""; \
	done; done
	$(HANDOFF_PYTHON) flow/scripts/handoff_figures.py --dir $(HANDOFF_FIGURES_DIR) \
	  > $(HANDOFF_DIR)/integration_figures.txt; status=$$?; cat $(HANDOFF_DIR)/integration_figures.txt; exit $$status
