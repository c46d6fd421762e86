# =============================================================================
# checks.mk - Project checks run in the simulator and equivalence tool
# =============================================================================

CHECK_SIM ?= poppy

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

RESET_CHECK_DIR  = $(BUILD)/reset_check
RESET_CHECK_ARGS =

.PHONY: reset-check
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	@printf '%s\n' $(SIM_DEFINES) $(KIT_MODELS) $(SRAM_MODELS) $(RTL_FILES) \
	  tests/reset_check/reset_check_tb.sv > $(RESET_CHECK_DIR)/files.f
	@$(CHECK_SIM) sim -f $(RESET_CHECK_DIR)/files.f --top reset_check_tb --seed 1 $(RESET_CHECK_ARGS) \
	  > $(RESET_CHECK_DIR)/run.log 2>&1; status=$$?; \
	grep "RESET CHECK" $(RESET_CHECK_DIR)/run.log; \
	test $$status -eq 0 && grep -q "^RESET CHECK PASS" $(RESET_CHECK_DIR)/run.log

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------

# The checker refuses paths through links, so it runs in the real folder with
# its inputs one folder below. Scan outputs leave both sides: the RTL ties them
# low and the layout drives them from the chains.
EQUIV_DIR   = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
EQUIV_LIBS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(realpath $(FLOW_SRAM_LIBS))
EQUIV_ODB   = $(FLOW_RESULTS)/3_place.odb

.PHONY: equiv
equiv: place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	STAGE_ODB=$(EQUIV_ODB) STAGE_V=$(EQUIV_DIR)/in/placed.v $(PNR_CMD) flow/scripts/write_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1
	python3 scripts/drop_output.py $(EQUIV_DIR)/in/placed.v scan_out $(EQUIV_DIR)/in/net.v
	$(SYNTH_EXE) ref --top frer $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(abspath $(RTL_FILES)) \
	  > $(EQUIV_DIR)/ref.log 2>&1
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'frer'"; \
	   echo "verilog_design2_top: 'frer'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'rx0_clk', 'rx1_clk', 'rx2_clk', 'rx3_clk', 'mgmt_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: 4"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict" $(EQUIV_DIR)/run.log | cut -c1-240; exit $$status

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# Flops get a unit clock-to-output delay, so a chain that crosses from an
# ungated to a gated leaf does not race in a netlist without a clock tree
SCAN_FLUSH_DIR    ?= $(BUILD)/scan_flush
SCAN_FLUSH_CHAINS ?= $(FLOW_BUILD)/place/scan_chains.txt
SCAN_FLUSH_SOURCE ?= --def $(FLOW_BUILD)/place/frer.def --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEFS)

.PHONY: scan-flush
scan-flush: place
	@mkdir -p $(SCAN_FLUSH_DIR)
	$(FLOW_PYTHON) scripts/scan_flush $(SCAN_FLUSH_SOURCE) --chains $(SCAN_FLUSH_CHAINS) --out $(SCAN_FLUSH_DIR)
	@printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(SCAN_FLUSH_DIR)/frer.v tests/scan/scan_flush_tb.sv \
	  > $(SCAN_FLUSH_DIR)/files.f
	@start=$$(date +%s); \
	$(CHECK_SIM) sim -DFUNCTIONAL -DUNIT_DELAY=#1 -f $(SCAN_FLUSH_DIR)/files.f -f $(SCAN_FLUSH_DIR)/chains.f \
	  --top scan_flush_tb --seed 1 > $(SCAN_FLUSH_DIR)/run.log 2>&1; status=$$?; \
	grep "SCAN FLUSH" $(SCAN_FLUSH_DIR)/run.log; \
	echo "scan-flush: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^SCAN FLUSH PASS" $(SCAN_FLUSH_DIR)/run.log

# -----------------------------------------------------------------------------
# Link drops across a receive FIFO write, with timing
# -----------------------------------------------------------------------------

# The routed netlist runs with the SDF of one corner and with timing checks
# that turn a violating flop to X. The layout files come from the ECO stage,
# which this target does not run. The parasitics are sign-off's for the
# corner, and LINK_DROP_SPEF= estimates them from placement instead.
# link-drop-timing runs every corner, port and frame kind of the lists below,
# then every pair of ports that drop together, and link-drop-run one of them.
# LINK_DROP_PORT2 makes a run a pair. A pair is FIRST:SECOND, where both
# links fall at the same word of the cut frame, or FIRST:SECOND:LAG, where
# the second port's cut frame starts LAG body words later (earlier if
# negative), so its link falls at another word and write pointer. The lag
# must keep both drops among the body words of the marked mPacket, and the
# testbench rejects any other. The first port drops at word 2 of an express
# frame and at word 9 of a preemptable one, so lags from -4 to 1 fit both.
# LINK_DROP_AT=last moves the drop to the write of the cut frame's last FIFO
# word, which the testbench places at write pointer LINK_DROP_POINTER (0 to
# 3) by the frame's length. link-drop-timing ends with these runs, given as
# PORT:POINTER in the list of each corner further down.
LINK_DROP_DIR        ?= $(BUILD)/link_drop
LINK_DROP_CORNERS    ?= ss_100C_1v60 ff_n40C_1v95
LINK_DROP_PORTS      ?= 0 1 2 3
LINK_DROP_KINDS      ?= express preemptable
LINK_DROP_PAIRS      ?= 0:2 1:3:-3
LINK_DROP_PAIR_KINDS ?= $(LINK_DROP_KINDS)
LINK_DROP_LAST_KINDS ?= express
LINK_DROP_CORNER     ?= ss_100C_1v60
LINK_DROP_PORT       ?= 0
LINK_DROP_PORT2      ?=
LINK_DROP_LAG        ?=
LINK_DROP_KIND       ?= express
LINK_DROP_AT         ?=
LINK_DROP_POINTER    ?=
LINK_DROP_DEF        ?= $(FLOW_BUILD)/eco/frer.def
LINK_DROP_NETLIST    ?= $(FLOW_BUILD)/eco/frer.v
LINK_DROP_SPEF       ?= $(BUILD)/signoff/frer/parasitics/$(LINK_DROP_CORNER).spef
LINK_DROP_MARGIN_PS  ?= 2000
LINK_DROP_THREADS    ?= 4
LINK_DROP_CELL_LIB    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(LINK_DROP_CORNER).lib
LINK_DROP_SDF_DIR     = $(LINK_DROP_DIR)/$(LINK_DROP_CORNER)
LINK_DROP_PAIR_PORTS  = $(foreach pair,$(LINK_DROP_PAIRS),$(wordlist 1,2,$(subst :, ,$(pair))))
LINK_DROP_LAST_PORTS  = $(foreach step,$(LINK_DROP_LAST_$(LINK_DROP_CORNER)),$(firstword $(subst :, ,$(step))))
LINK_DROP_SDF_PORTS   = $(sort $(LINK_DROP_PORTS) $(LINK_DROP_PAIR_PORTS) $(LINK_DROP_LAST_PORTS) $(LINK_DROP_PORT) $(LINK_DROP_PORT2))
LINK_DROP_RUN_PORTS   = $(if $(LINK_DROP_PORT2),ports $(LINK_DROP_PORT) and $(LINK_DROP_PORT2),port $(LINK_DROP_PORT))$(if $(LINK_DROP_LAG), lag $(LINK_DROP_LAG))$(if $(LINK_DROP_AT), $(LINK_DROP_AT) word$(if $(LINK_DROP_POINTER), pointer $(LINK_DROP_POINTER)))
LINK_DROP_RUN_FOLDER  = $(if $(LINK_DROP_PORT2),ports$(LINK_DROP_PORT)_$(LINK_DROP_PORT2),port$(LINK_DROP_PORT))$(if $(LINK_DROP_LAG),_lag$(LINK_DROP_LAG))$(if $(LINK_DROP_AT),_$(LINK_DROP_AT)$(LINK_DROP_POINTER))
LINK_DROP_RUN_DIR     = $(LINK_DROP_SDF_DIR)/$(LINK_DROP_RUN_FOLDER)_$(LINK_DROP_KIND)
LINK_DROP_RUN_NAME    = $(LINK_DROP_CORNER) $(LINK_DROP_RUN_PORTS) $(LINK_DROP_KIND)

# The slow corner runs on the late delays and the fast one on the early ones
LINK_DROP_DELAYS_ss_100C_1v60 = max
LINK_DROP_DELAYS_ff_n40C_1v95 = min
LINK_DROP_DELAYS = $(LINK_DROP_DELAYS_$(LINK_DROP_CORNER))

# Last-word runs. A reset that reaches the pointer before the write flag
# lands the word at the cleared pointer, or at a half-cleared one. Only from
# pointer 1, and from 3 (where all three bits change) with bit 0 cleared
# first, is that the entry of the word before, which the lane has not read
# yet. Every port has its own reset tree, so these two run on every port.
# From pointers 0 and 2 the word can only land in its own entry or in one
# read long before, so each runs on one port per corner.
LINK_DROP_LAST_ss_100C_1v60 ?= 0:0 0:1 0:3 1:1 1:2 1:3 2:1 2:3 3:1 3:3
LINK_DROP_LAST_ff_n40C_1v95 ?= 0:1 0:3 1:1 1:3 2:0 2:1 2:3 3:1 3:2 3:3

.PHONY: link-drop-timing link-drop-sdf link-drop-run
link-drop-timing:
	@start=$$(date +%s); pass=0; fail=0; no_sdf=" "; \
	drop_run() { \
	  corner=$$1; name=$$2; shift 2; \
	  case "$$no_sdf" in *" $$corner "*) \
	    echo "link-drop-run $$corner $$name: FAIL, no SDF"; fail=$$((fail + 1)); return;; esac; \
	  if $(MAKE) --no-print-directory link-drop-run LINK_DROP_CORNER=$$corner "$$@"; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); \
	  fi; \
	}; \
	for corner in $(LINK_DROP_CORNERS); do \
	  $(MAKE) --no-print-directory link-drop-sdf LINK_DROP_CORNER=$$corner || no_sdf="$$no_sdf$$corner "; \
	  for port in $(LINK_DROP_PORTS); do \
	    for kind in $(LINK_DROP_KINDS); do \
	      drop_run $$corner "port $$port $$kind" LINK_DROP_PORT=$$port LINK_DROP_KIND=$$kind; \
	    done; \
	  done; \
	done; \
	for corner in $(LINK_DROP_CORNERS); do \
	  for pair in $(LINK_DROP_PAIRS); do \
	    first=$${pair%%:*}; rest=$${pair#*:}; second=$${rest%%:*}; lag=; \
	    case $$rest in *:*) lag=$${rest#*:};; esac; \
	    for kind in $(LINK_DROP_PAIR_KINDS); do \
	      drop_run $$corner "ports $$first and $$second$${lag:+ lag $$lag} $$kind" \
	        LINK_DROP_PORT=$$first LINK_DROP_PORT2=$$second LINK_DROP_LAG=$$lag LINK_DROP_KIND=$$kind; \
	    done; \
	  done; \
	done; \
	$(foreach corner,$(LINK_DROP_CORNERS),for step in $(LINK_DROP_LAST_$(corner)); do \
	  for kind in $(LINK_DROP_LAST_KINDS); do \
	    drop_run $(corner) "port $${step%%:*} last word pointer $${step#*:} $$kind" \
	      LINK_DROP_PORT=$${step%%:*} LINK_DROP_AT=last LINK_DROP_POINTER=$${step#*:} LINK_DROP_KIND=$$kind; \
	  done; \
	done;) \
	echo "link-drop-timing: $$pass passed, $$fail failed"; \
	echo "link-drop-timing: $$(( $$(date +%s) - start )) s in all"; \
	test $$fail -eq 0 && test $$pass -gt 0

# SDF of one corner, with the synchronizer first stages exempt
link-drop-sdf:
	@mkdir -p $(LINK_DROP_SDF_DIR)
	@test -n "$(LINK_DROP_DELAYS)" || { echo "link-drop-sdf: FAIL, no delay side for $(LINK_DROP_CORNER)"; exit 1; }
	@for file in $(LINK_DROP_DEF) $(LINK_DROP_NETLIST) $(LINK_DROP_CELL_LIB) $(LINK_DROP_SPEF); do \
	  test -f $$file || { echo "link-drop-sdf: FAIL, no $$file"; exit 1; }; done
	@start=$$(date +%s); \
	SDF_DEF=$(LINK_DROP_DEF) SDF_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_ABSTRACTS)" \
	  SDF_LIBS="$(LINK_DROP_CELL_LIB) $(FLOW_SRAM_LIBS)" SDF_SDC=constraints/frer_func.sdc \
	  SDF_SPEF=$(LINK_DROP_SPEF) SDF_OUT=$(LINK_DROP_SDF_DIR)/frer_full.sdf \
	  SDF_REPORT=$(LINK_DROP_SDF_DIR)/arrivals.txt SDF_PORTS="$(LINK_DROP_SDF_PORTS)" SDF_DELAYS=$(LINK_DROP_DELAYS) \
	  openroad -no_init -no_splash -exit scripts/write_sdf.tcl > $(LINK_DROP_SDF_DIR)/sdf.log 2>&1 \
	  || { tail -n 20 $(LINK_DROP_SDF_DIR)/sdf.log; exit 1; }; \
	grep "^write_sdf:" $(LINK_DROP_SDF_DIR)/sdf.log; \
	cat $(LINK_DROP_SDF_DIR)/arrivals.txt; \
	python3 scripts/exempt_synchronizers.py $(LINK_DROP_SDF_DIR)/frer_full.sdf $(LINK_DROP_SDF_DIR)/frer.sdf \
	  > $(LINK_DROP_SDF_DIR)/exempt.log; status=$$?; cat $(LINK_DROP_SDF_DIR)/exempt.log; \
	echo "link-drop-sdf $(LINK_DROP_CORNER): $(LINK_DROP_DELAYS) delays, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# One corner, port or pair and frame kind, on the SDF of link-drop-sdf. Step
# lines are printed only once an error has been seen, and start-up violations
# only as a count. The whole log is in the run's folder.
link-drop-run:
	@mkdir -p $(LINK_DROP_RUN_DIR)
	@test -f $(LINK_DROP_SDF_DIR)/frer.sdf || { echo "link-drop-run $(LINK_DROP_RUN_NAME): FAIL, no SDF"; exit 1; }
	@printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(LINK_DROP_NETLIST) tests/link_drop/link_drop_tb.sv \
	  > $(LINK_DROP_RUN_DIR)/files.f
	@echo "== link-drop-run $(LINK_DROP_RUN_NAME)"; \
	start=$$(date +%s); \
	$(CHECK_SIM) sim -f $(LINK_DROP_RUN_DIR)/files.f --top link_drop_tb --seed 1 \
	  --threads $(LINK_DROP_THREADS) --build-threads $(LINK_DROP_THREADS) \
	  -sdf $(LINK_DROP_DELAYS):link_drop_tb.dut=$(LINK_DROP_SDF_DIR)/frer.sdf \
	  -tchk_xgen -tchk_report $(LINK_DROP_RUN_DIR)/violations.tsv \
	  +port=$(LINK_DROP_PORT)$(if $(LINK_DROP_PORT2), +port2=$(LINK_DROP_PORT2))$(if $(LINK_DROP_LAG), +frame_lag=$(LINK_DROP_LAG)) \
	  +kind=$(LINK_DROP_KIND)$(if $(LINK_DROP_AT), +at=$(LINK_DROP_AT))$(if $(LINK_DROP_POINTER), +pointer=$(LINK_DROP_POINTER)) \
	  +margin_ps=$(LINK_DROP_MARGIN_PS) \
	  > $(LINK_DROP_RUN_DIR)/run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "^\[sdf\]\|^\[tchk\]\|^link drops on\|link falls\|^cut frame at\|^calibration\|^  \|window\|^step\|^counters\|^error limit\|^link drop:\|^LINK DROP\|^ERROR" \
	  $(LINK_DROP_RUN_DIR)/run.log | grep -v "^ *Time:\|^step .* errors 0$$" | head -n 60 | cut -c1-400; \
	python3 tools/violation_summary.py $(LINK_DROP_RUN_DIR)/violations.tsv $(LINK_DROP_RUN_DIR)/run.log \
	  > $(LINK_DROP_RUN_DIR)/violations.txt || status=1; \
	awk '/^ +count/ { rows = 1 } !rows || !/start-up/' $(LINK_DROP_RUN_DIR)/violations.txt | head -n 40; \
	last=$$(grep -v "^\[\|^poppy: " $(LINK_DROP_RUN_DIR)/run.log | tail -n 1); \
	test "$$last" = "LINK DROP PASS" || status=1; \
	verdict=PASS; test $$status -eq 0 || verdict=FAIL; \
	counts=$$(sed -n "s/^link drop: ports\{0,1\} [0-9]\( and [0-9]\)\{0,1\}, [a-z]* frames, //p" $(LINK_DROP_RUN_DIR)/run.log); \
	violations=$$(sed -n "s/^timing-check violations: //p" $(LINK_DROP_RUN_DIR)/violations.txt); \
	echo "link-drop-run $(LINK_DROP_RUN_NAME): $$verdict, $${counts:-no summary}, $${violations:-unknown} violations, $$seconds s"; \
	test $$status -eq 0

# -----------------------------------------------------------------------------
# Receive FIFO storage across a link drop
# -----------------------------------------------------------------------------

# The FIFO runs alone. The sources may come from a patched copy, given by
# FIFO_DROP_SOURCE or file by file.
FIFO_DROP_DIR    ?= $(BUILD)/fifo_drop
FIFO_DROP_SOURCE ?= .
FIFO_DROP_RTL    ?= $(addprefix $(FIFO_DROP_SOURCE)/rtl/,frer_pkg.sv sync_bit.sv rx_fifo.sv)
FIFO_DROP_TB     ?= $(FIFO_DROP_SOURCE)/tb/rx_fifo_drop_tb.sv

.PHONY: fifo-drop
fifo-drop:
	@mkdir -p $(FIFO_DROP_DIR)
	@for file in $(FIFO_DROP_RTL) $(FIFO_DROP_TB); do \
	  test -f $$file || { echo "fifo-drop: FAIL, no $$file"; exit 1; }; done
	@printf '%s\n' $(abspath $(FIFO_DROP_RTL) $(FIFO_DROP_TB)) > $(FIFO_DROP_DIR)/files.f
	@start=$$(date +%s); \
	$(CHECK_SIM) sim -f $(FIFO_DROP_DIR)/files.f --top rx_fifo_drop_tb --seed 1 \
	  > $(FIFO_DROP_DIR)/run.log 2>&1; status=$$?; \
	grep "^case pointer\|^FIFO DROP" $(FIFO_DROP_DIR)/run.log; \
	last=$$(grep "^FIFO DROP" $(FIFO_DROP_DIR)/run.log | tail -n 1); \
	echo "fifo-drop: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$${last%%:*}" = "FIFO DROP PASS"
