# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS_DIR := build/checks
VERILATOR  ?= verilator
YOSYS      ?= yosys
STA        ?= sta

# A run that takes longer than this fails
CHECK_SECONDS ?= 3600

# The four-state simulator's command stands in tools/checks.mk
four_state_sim ?= $(error four_state_sim, the four-state simulation command, is set in tools/checks.mk)

# Kit models: the memory, and the cells that the RTL instantiates
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CHANNEL_VIEW_LEF_FILE = build/acq_channel/views/acq_channel.lef

# Verilator benches start every register at a random value
BENCH_WORDS = --binary --timing -j $(THREADS) --x-initial unique --x-assign unique \
              -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN
BENCH_RUN_WORDS = +verilator+rand+reset+2

# ============================================================================
# Helpers
# ============================================================================

# A check that cannot run fails, and every way out prints the check's own
# PASS or FAIL line. That line starts with $(1), then maybe a level name.
result_line = ^$(1)( [a-z_]+)?: $(2)

# A missing or empty input fails the check: $(1) check, $(2) files
define require
	@for file in $(2); do \
	  [ -s "$$file" ] || { echo "$(1): FAIL (no $$file)"; exit 1; }; \
	done
endef

# One run: $(1) check, $(2) log, $(3) command. It passes on exit status 0
# with a PASS line and no FAIL line.
define run_check
	@mkdir -p $(dir $(2))
	@status=0; timeout $(CHECK_SECONDS) $(3) > $(2) 2>&1 || status=$$?; \
	grep -v '^- ' $(2) | tail -n 60; \
	if [ $$status -eq 0 ] && grep -Eq '$(call result_line,$(1),PASS)' $(2) && \
	   ! grep -Eq '$(call result_line,$(1),FAIL)' $(2); then exit 0; fi; \
	grep -Eq '$(call result_line,$(1),FAIL)' $(2) || \
	  echo "$(1): FAIL (stopped with status $$status before a verdict, see $(2))"; \
	exit 1
endef

# A run on a bad input: $(1) check, $(2) the bench's check, $(3) log,
# $(4) command, $(5) the fault. It passes only when the bench prints its
# FAIL line and no PASS line.
define run_fault_check
	@mkdir -p $(dir $(3))
	@status=0; timeout $(CHECK_SECONDS) $(4) > $(3) 2>&1 || status=$$?; \
	verdict=$$(grep -E -m1 '$(call result_line,$(2),(PASS|FAIL))' $(3)); \
	if grep -Eq '$(call result_line,$(2),FAIL)' $(3) && ! grep -Eq '$(call result_line,$(2),PASS)' $(3); then \
	  echo "$(1): PASS ($(5) found, the bench printed: $${verdict#$(2): })"; exit 0; fi; \
	if [ -n "$$verdict" ]; then echo "$(1): FAIL ($(5) not found, the bench printed: $${verdict#$(2): })"; \
	else echo "$(1): FAIL (stopped with status $$status before a verdict, see $(3))"; fi; \
	exit 1
endef

# One Verilator bench: $(1) check, $(2) build folder, $(3) top module, $(4) words and files
define build_bench
	@mkdir -p $(2)
	@$(VERILATOR) $(BENCH_WORDS) --Mdir $(2) --top-module $(3) $(4) > $(2)/build.log 2>&1 || \
	  { echo "$(1): FAIL (bench did not build, see $(2)/build.log)"; exit 1; }
endef

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_DIR             = $(CHECKS_DIR)/scan
SCAN_CHANNEL_NETLIST ?= build/acq_channel/place/acq_channel.v
SCAN_CHANNEL_CHAINS  ?= build/acq_channel/place/chains.txt
SCAN_TOP_NETLIST     ?= build/acq_top/place/acq_top.v
SCAN_TOP_CHAINS      ?= build/acq_top/place/chains.txt

# Reset ports during the shift: 0 holds them asserted, 1 released
SCAN_RESET ?= 0

# Cell models from Liberty; the clock gate, which that leaves out, has
# its own model beside the bench
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_MODELS = $(SCAN_CELLS) tb/scan/sg13g2_slgcp_1.v $(SRAM_MODELS)

$(SCAN_CELLS): $(SLOW_LIB)
	@mkdir -p $(@D)
	@$(YOSYS) -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(@D)/cells.log 2>&1 || \
	  { echo "check-scan: FAIL (no cell models from $<, see $(@D)/cells.log)"; exit 1; }

$(SCAN_DIR)/acq_channel/Vacq_scan_tb: $(SCAN_MODELS) tb/scan/acq_scan_tb.sv $(wildcard $(SCAN_CHANNEL_NETLIST))
	$(call require,check-scan acq_channel,$(SCAN_CHANNEL_NETLIST))
	$(call build_bench,check-scan acq_channel,$(@D),acq_scan_tb,$(SCAN_MODELS) $(SCAN_CHANNEL_NETLIST) tb/scan/acq_scan_tb.sv)

# The top links the partition's placed netlist into its four copies
$(SCAN_DIR)/acq_top/Vacq_scan_tb: $(SCAN_MODELS) tb/scan/acq_scan_tb.sv \
                                  $(wildcard $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST))
	$(call require,check-scan acq_top,$(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST))
	$(call build_bench,check-scan acq_top,$(@D),acq_scan_tb,-DSCAN_TOP $(SCAN_MODELS) \
	  $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/acq_scan_tb.sv)

.PHONY: check-scan check-scan-channel check-scan-top

check-scan: check-scan-channel check-scan-top

check-scan-channel: $(SCAN_DIR)/acq_channel/Vacq_scan_tb
	$(call require,check-scan acq_channel,$(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_CHAINS))
	$(call run_check,check-scan acq_channel,$(SCAN_DIR)/acq_channel.log,$< $(BENCH_RUN_WORDS) \
	  +chains=$(SCAN_CHANNEL_CHAINS) +reset=$(SCAN_RESET))

check-scan-top: $(SCAN_DIR)/acq_top/Vacq_scan_tb
	$(call require,check-scan acq_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_CHANNEL_CHAINS))
	$(call run_check,check-scan acq_top,$(SCAN_DIR)/acq_top.log,$< $(BENCH_RUN_WORDS) \
	  +chains=$(SCAN_TOP_CHAINS) +partition_chains=$(SCAN_CHANNEL_CHAINS) +reset=$(SCAN_RESET))

# ============================================================================
# Bench package at the release's core period
# ============================================================================

# The locked benches take the core period from their package. A copy with
# the design description's core period lets the latency and reset benches
# run again at the release's clock, beside their own runs.
PERIOD_DIR     = $(CHECKS_DIR)/period
PERIOD_PACKAGE = $(PERIOD_DIR)/acq_bench_pkg.sv

$(PERIOD_PACKAGE): tb/acq_bench_pkg.sv design.json
	@mkdir -p $(@D)
	sed -E 's/^(  localparam real CORE_PERIOD_NS += )[0-9.]+;/\1$(CORE_PERIOD);/' $< > $@
	@grep -Eq '^  localparam real CORE_PERIOD_NS += $(CORE_PERIOD);' $@ || \
	  { echo "check-period: FAIL (no core period replaced in $@)"; rm -f $@; exit 1; }

# ============================================================================
# Top-level bench at the release's core period
# ============================================================================

# Every run of the design description's bench, built as the sign-off builds
# it, with the release's core period as the bench's +period_ns. Its runs
# at 6.010 ns are listed with their results in the release record.
TOP_BENCH_DIR   = $(PERIOD_DIR)/bench
TOP_BENCH_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) tb/acq_bench_pkg.sv tb/acq_top_tb.sv
TOP_BENCH_RUNS := $(shell $(PYTHON_EXE) -c 'import json, sys; print("\n".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)

$(TOP_BENCH_DIR)/Vacq_top_tb: $(TOP_BENCH_FILES)
	$(call build_bench,check-bench-period,$(@D),acq_top_tb,--assert $(TOP_BENCH_FILES))

.PHONY: check-bench-period

check-bench-period: $(TOP_BENCH_DIR)/Vacq_top_tb
	@passed=0; failed=""; \
	for run in $(TOP_BENCH_RUNS); do \
	  log=$(TOP_BENCH_DIR)/$$(echo $$run | tr '+=,' '__.').log; \
	  timeout $(CHECK_SECONDS) $< $(BENCH_RUN_WORDS) $$(echo $$run | tr ',' ' ') +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "check-bench-period $$run: PASS"; \
	  else \
	    failed="$$failed $$run"; echo "check-bench-period $$run: FAIL ($$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log))"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then echo "check-bench-period: PASS ($$passed runs at $(CORE_PERIOD) ns)"; \
	else echo "check-bench-period: FAIL ($$passed of $(words $(TOP_BENCH_RUNS)) runs at $(CORE_PERIOD) ns;$$failed fail)"; exit 1; fi

# ============================================================================
# Sample reset across a start
# ============================================================================

# The top-level bench's start_reset run over its full sweep, 400 positions
# after an ENABLE write and 400 after a core reset's release, at the
# release's core period. Continuous integration runs it as well.
START_RESET_DIR   = $(CHECKS_DIR)/start_reset
START_RESET_WORDS = +test=start_reset +period_ns=$(CORE_PERIOD)

# One run: $(1) bench, $(2) log. It passes on BENCH PASS after both sweep
# lines.
define start_reset_run
	@mkdir -p $(dir $(2))
	@status=0; timeout $(CHECK_SECONDS) $(1) $(BENCH_RUN_WORDS) $(START_RESET_WORDS) > $(2) 2>&1 || status=$$?; \
	counts=$$(sed -n 's/.* sweep after .*: \([0-9]*\) of \([0-9]*\) positions fail .*/\1 \2/p' $(2) | \
	  awk '{ failed += $$1; total += $$2 } END { if (NR == 2) print failed, total }'); \
	if [ $$status -eq 0 ] && [ -n "$$counts" ] && [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q 'BENCH FAIL' $(2); then \
	  echo "check-start-reset: PASS ($${counts% *} of $${counts#* } positions fail at $(CORE_PERIOD) ns)"; exit 0; fi; \
	line=$$(grep -m1 'BENCH FAIL' $(2)); \
	if [ -n "$$line" ]; then echo "check-start-reset: FAIL ($${line#*BENCH FAIL: }, see $(2))"; \
	else echo "check-start-reset: FAIL (stopped with status $$status before a verdict, see $(2))"; fi; \
	exit 1
endef

.PHONY: check-start-reset

check-start-reset: $(TOP_BENCH_DIR)/Vacq_top_tb
	$(call start_reset_run,$<,$(START_RESET_DIR)/run.log)

# ============================================================================
# Sample reset check on release 1.5's sequencer
# ============================================================================

# Release 1.5's sequencer leaves FLUSH after one cycle and can start on
# FIFO flags computed before the last read took effect. check-start-reset-fault
# runs the same sweep on a copy of the RTL with that sequencer and must
# print a FAIL line and stop with an error.
START_RESET_OLD_COMMIT = ac8a571
START_RESET_OLD_RTL    = $(START_RESET_DIR)/old_rtl
START_RESET_OLD_FILES  = $(SRAM_MODELS) $(CELL_MODELS) $(patsubst rtl/%,$(START_RESET_OLD_RTL)/%,$(RTL_FILES)) \
                         tb/acq_bench_pkg.sv tb/acq_top_tb.sv

$(START_RESET_OLD_RTL)/acq_sequencer.sv: $(RTL_FILES)
	@mkdir -p $(@D)
	@cp $(RTL_FILES) $(@D)/
	@git show $(START_RESET_OLD_COMMIT):rtl/acq_sequencer.sv > $@ || \
	  { echo "check-start-reset: FAIL (no sequencer from $(START_RESET_OLD_COMMIT))"; rm -f $@; exit 1; }
	@! cmp -s $@ rtl/acq_sequencer.sv || \
	  { echo "check-start-reset: FAIL (the sequencer of $(START_RESET_OLD_COMMIT) is the present one)"; rm -f $@; exit 1; }

$(START_RESET_DIR)/old/Vacq_top_tb: $(START_RESET_OLD_RTL)/acq_sequencer.sv $(TOP_BENCH_FILES)
	$(call build_bench,check-start-reset,$(@D),acq_top_tb,--assert $(START_RESET_OLD_FILES))

.PHONY: check-start-reset-fault

check-start-reset-fault: $(START_RESET_DIR)/old/Vacq_top_tb
	$(call start_reset_run,$<,$(START_RESET_DIR)/old.log)

# ============================================================================
# Four-state reset
# ============================================================================

RESET_X_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) tb/acq_bench_pkg.sv \
                tb/reset_x/acq_ahb_master.sv tb/reset_x/acq_reset_x_tb.sv

.PHONY: check-reset-x

check-reset-x:
	$(call require,check-reset-x,$(RESET_X_FILES))
	$(call run_check,check-reset-x,$(CHECKS_DIR)/reset_x/run.log,$(call four_state_sim,acq_reset_x_tb,$(RESET_X_FILES)))

RESET_X_PERIOD_FILES = $(subst tb/acq_bench_pkg.sv,$(PERIOD_PACKAGE),$(RESET_X_FILES))

.PHONY: check-reset-x-period

check-reset-x-period: $(PERIOD_PACKAGE)
	$(call require,check-reset-x,$(RESET_X_PERIOD_FILES))
	$(call run_check,check-reset-x,$(PERIOD_DIR)/reset_x.log,$(call four_state_sim,acq_reset_x_tb,$(RESET_X_PERIOD_FILES)))

# ============================================================================
# Hold buffer share
# ============================================================================

HOLD_LAYOUTS     ?= build/acq_channel/eco/acq_channel.def build/acq_top/eco/acq_top.def
HOLD_SHARE_LIMIT  = 8

# Release 1.2's own bars (runs/release_1_2.rst, section 1)
HOLD_SHARE_GOALS  = acq_top=2.0 acq_channel=1.53

.PHONY: check-hold-share

check-hold-share:
	$(call require,check-hold-share,$(HOLD_LAYOUTS) $(CHANNEL_VIEW_LEF_FILE))
	$(call run_check,check-hold-share,$(CHECKS_DIR)/hold_share.log,$(PYTHON_EXE) scripts/check_hold_share.py \
	  --limit $(HOLD_SHARE_LIMIT) $(addprefix --goal ,$(HOLD_SHARE_GOALS)) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --lef $(CHANNEL_VIEW_LEF_FILE) $(HOLD_LAYOUTS))

# ============================================================================
# Channels between partitions
# ============================================================================

CHANNEL_LAYOUT ?= build/acq_top/place/acq_top.def
CHANNEL_LIMIT   = 25

.PHONY: check-channels

check-channels:
	$(call require,check-channels,$(CHANNEL_LAYOUT) $(CHANNEL_VIEW_LEF_FILE))
	$(call run_check,check-channels,$(CHECKS_DIR)/channels.log,$(PYTHON_EXE) scripts/check_channels.py \
	  --lef $(CHANNEL_VIEW_LEF_FILE) --block acq_channel --count 4 --limit $(CHANNEL_LIMIT) $(CHANNEL_LAYOUT))

# ============================================================================
# Latency from FIFO read to beam magnitude
# ============================================================================

LATENCY_DIR   = $(CHECKS_DIR)/latency
LATENCY_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) tb/acq_bench_pkg.sv \
                tb/reset_x/acq_ahb_master.sv tb/latency/acq_latency_tb.sv

$(LATENCY_DIR)/Vacq_latency_tb: $(LATENCY_FILES)
	$(call build_bench,check-latency,$(@D),acq_latency_tb,--assert $(LATENCY_FILES))

.PHONY: check-latency

check-latency: $(LATENCY_DIR)/Vacq_latency_tb
	$(call run_check,check-latency,$(LATENCY_DIR)/run.log,$< $(BENCH_RUN_WORDS))

# The same bench at the release's core period
LATENCY_PERIOD_FILES = $(subst tb/acq_bench_pkg.sv,$(PERIOD_PACKAGE),$(LATENCY_FILES))

$(PERIOD_DIR)/latency/Vacq_latency_tb: $(LATENCY_PERIOD_FILES)
	$(call build_bench,check-latency,$(@D),acq_latency_tb,--assert $(LATENCY_PERIOD_FILES))

.PHONY: check-latency-period

check-latency-period: $(PERIOD_DIR)/latency/Vacq_latency_tb
	$(call run_check,check-latency,$(PERIOD_DIR)/latency.log,$< $(BENCH_RUN_WORDS))

# ============================================================================
# Static IR drop of both levels together
# ============================================================================

# Both levels are fed where the chip's TopMetal2 rails cross the TopMetal1
# straps of the layout that each configuration names. The partition's run
# takes the crossings that fall on its straps where the top places it.
.PHONY: ir-sources

ir-sources:
	$(PYTHON_EXE) scripts/ir_sources.py --settings flow/settings.tcl --config signoff/acq_top.toml
	$(PYTHON_EXE) scripts/ir_sources.py --settings flow/settings.tcl --config signoff/acq_channel.toml \
	  --top-config signoff/acq_top.toml

# The specification's 3% a rail, 1.5% of it in each level
IR_REPORTS     ?= build/signoff/acq_top/report.json build/signoff/acq_channel/report.json
IR_LEVEL_LIMIT  = 1.5
IR_TOTAL_LIMIT  = 3.0

.PHONY: check-ir

check-ir:
	$(call require,check-ir,$(IR_REPORTS))
	$(call run_check,check-ir,$(CHECKS_DIR)/ir.log,$(PYTHON_EXE) scripts/check_ir_share.py --fed-at-sources \
	  --level-limit $(IR_LEVEL_LIMIT) --total-limit $(IR_TOTAL_LIMIT) $(IR_REPORTS))

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

# With FLAT_FINAL=1 the netlists after the ECO stage and the extracted
# parasitics of each corner (% stands for the corner) of both levels are
# required. With 0, the latest netlists found are timed as an estimate,
# with whatever parasitics exist.
FLAT_FINAL   ?= 1
FLAT_DIR      = $(CHECKS_DIR)/flat
FLAT_MODES    = func shift
FLAT_CORNERS  = slow fast

ifeq ($(FLAT_FINAL),1)
FLAT_TOP_NETLIST     ?= build/acq_top/eco/acq_top.v
FLAT_CHANNEL_NETLIST ?= build/acq_channel/eco/acq_channel.v
FLAT_TOP_SPEF        ?= build/acq_top/eco/acq_top_%.spef
FLAT_CHANNEL_SPEF    ?= build/acq_channel/eco/acq_channel_%.spef
else
latest = $(firstword $(wildcard $(foreach stage,eco final route cts place,build/$(1)/$(stage)/$(1).v)))
FLAT_TOP_NETLIST     ?= $(call latest,acq_top)
FLAT_CHANNEL_NETLIST ?= $(call latest,acq_channel)
FLAT_TOP_SPEF        ?= $(wildcard build/acq_top/final/acq_top.spef)
FLAT_CHANNEL_SPEF    ?= $(wildcard build/acq_channel/final/acq_channel.spef)
endif
flat_spef = $(subst %,$(2),$(1))

FLAT_ROWS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).row))

.PHONY: check-flat

# One session a mode and corner; a session that stops leaves no row,
# which fails the summary
check-flat:
	$(call require,check-flat,$(FLAT_TOP_NETLIST) $(FLAT_CHANNEL_NETLIST) $(if $(filter 1,$(FLAT_FINAL)),$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(FLAT_TOP_SPEF),$(corner)) $(call flat_spef,$(FLAT_CHANNEL_SPEF),$(corner)))))
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_ROWS)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing, $$mode mode, $$corner corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_FINAL=$(FLAT_FINAL) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) \
	    FLAT_TOP_SPEF=$(call flat_spef,$(FLAT_TOP_SPEF),$$corner) FLAT_CHANNEL_SPEF=$(call flat_spef,$(FLAT_CHANNEL_SPEF),$$corner) \
	    FLAT_ROW=$(FLAT_DIR)/$${mode}_$${corner}.row \
	      timeout $(CHECK_SECONDS) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$${corner}.log 2>&1 || \
	      echo "  stopped: $$(grep -m1 -i error $(FLAT_DIR)/$${mode}_$${corner}.log)"; \
	  done; \
	done
	$(call run_check,check-flat,$(FLAT_DIR)/check.log,$(PYTHON_EXE) scripts/flat_timing_summary.py \
	  --summary $(FLAT_DIR)/summary.txt $(FLAT_ROWS))

# ============================================================================
# Receiver bus routes
# ============================================================================

RX_WIRES_LAYOUT ?= build/acq_top/eco/acq_top.def

# A wire may pass an edge of its partition by the partition's core inset
# (partition_inset_x), where the rows beside the partition are cut
RX_WIRES_TOLERANCE = 2.88

.PHONY: check-rx-wires

check-rx-wires:
	$(call require,check-rx-wires,$(RX_WIRES_LAYOUT) $(CHANNEL_VIEW_LEF_FILE) $(STDCELL_LEF) $(SRAM_LEF))
	$(call run_check,check-rx-wires,$(CHECKS_DIR)/rx_wires.log,$(PYTHON_EXE) scripts/check_rx_wires.py \
	  --block acq_channel --count 4 --bits 24 --tolerance $(RX_WIRES_TOLERANCE) \
	  --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --lef $(CHANNEL_VIEW_LEF_FILE) $(RX_WIRES_LAYOUT))

# ============================================================================
# Detection to STATUS.DETECTED
# ============================================================================

DETECT_DIR   = $(CHECKS_DIR)/detect
DETECT_BENCH = tb/acq_bench_pkg.sv tb/reset_x/acq_ahb_master.sv tests/detect/acq_detect_tb.sv
DETECT_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(DETECT_BENCH)

# One run for each pair of fabric and sample clock phases, in ns
DETECT_RUNS          = 1 2 3 4 5 6 7 8
DETECT_FABRIC_PHASES = 0.577 2.660 4.744 6.827 8.910 10.994 13.077 15.160
DETECT_SAMPLE_PHASES = 2.718 5.721 0.712 3.715 6.718 1.709 4.712 7.715

$(DETECT_DIR)/Vacq_detect_tb: $(DETECT_FILES)
	$(call build_bench,check-detect,$(@D),acq_detect_tb,--assert $(DETECT_FILES))

.PHONY: check-detect

check-detect: $(addprefix check-detect-run-,$(DETECT_RUNS))

check-detect-run-%: $(DETECT_DIR)/Vacq_detect_tb
	$(call run_check,check-detect,$(DETECT_DIR)/run_$*.log,$< $(BENCH_RUN_WORDS) +verilator+seed+$* \
	  +fabric_phase=$(word $*,$(DETECT_FABRIC_PHASES)) +sample_phase=$(word $*,$(DETECT_SAMPLE_PHASES)))

# ============================================================================
# Detection check on a faulty copy
# ============================================================================

# The copy holds the detection event back in the result link for
# DETECT_FAULT_HOLD core cycles, about 7 fabric cycles. check-detect-fault
# must print a FAIL line and stop with an error.
DETECT_FAULT_RTL   = $(DETECT_DIR)/fault_rtl
DETECT_FAULT_HOLD  = 16
DETECT_FAULT_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(patsubst rtl/%,$(DETECT_FAULT_RTL)/%,$(RTL_FILES)) \
                     $(DETECT_BENCH)

$(DETECT_FAULT_RTL)/acq_result_link.sv: $(RTL_FILES)
	@mkdir -p $(@D)
	@cp $(RTL_FILES) $(@D)/
	@sed -i -e "s/^\( *\)logic        loaded;/&\n\1logic [$(DETECT_FAULT_HOLD)-1:0] detect_delay;/" \
	  -e "s/^\( *\)detect_event <= 1'b0;/&\n\1detect_delay <= '0;/" \
	  -e "s/^\( *\)detect_event <= finished & finished_detect;/\1detect_delay <= {detect_delay[$(DETECT_FAULT_HOLD)-2:0], finished \& finished_detect};\n\1detect_event <= detect_delay[$(DETECT_FAULT_HOLD)-1];/" $@
	@grep -q 'detect_event <= detect_delay' $@ || \
	  { echo "check-detect: FAIL (no fault placed in $@)"; rm -f $@; exit 1; }

$(DETECT_DIR)/fault/Vacq_detect_tb: $(DETECT_FAULT_RTL)/acq_result_link.sv $(DETECT_FILES)
	$(call build_bench,check-detect,$(@D),acq_detect_tb,--assert $(DETECT_FAULT_FILES))

.PHONY: check-detect-fault

check-detect-fault: $(DETECT_DIR)/fault/Vacq_detect_tb
	$(call run_check,check-detect,$(DETECT_DIR)/fault.log,$< $(BENCH_RUN_WORDS) +verilator+seed+1)

# ============================================================================
# Delay line against a shift register
# ============================================================================

DELAY_LINE_DIR   = $(CHECKS_DIR)/delay_line
DELAY_LINE_BENCH = tb/acq_bench_pkg.sv tests/power/acq_delay_line_tb.sv
DELAY_LINE_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(DELAY_LINE_BENCH)

# The bench drives rst_n where the line has that port: $(1) the line's file
delay_line_words = $(if $(shell grep -Eqs '^[[:space:]]*input[[:space:]]+((wire|logic)[[:space:]]+)?rst_n\b' $(1) && echo yes),-DDELAY_LINE_RESET)

$(DELAY_LINE_DIR)/Vacq_delay_line_tb: $(DELAY_LINE_FILES)
	$(call build_bench,check-delay-line,$(@D),acq_delay_line_tb,--assert \
	  $(call delay_line_words,$(filter %/acq_delay_line.sv,$(RTL_FILES))) $(DELAY_LINE_FILES))

.PHONY: check-delay-line

check-delay-line: $(DELAY_LINE_DIR)/Vacq_delay_line_tb
	$(call run_check,check-delay-line,$(DELAY_LINE_DIR)/run.log,$< $(BENCH_RUN_WORDS))

# ============================================================================
# Delay line check on a faulty copy
# ============================================================================

# The copy renames the line's taps output to taps_intact and includes the
# fault, which drives taps. check-delay-line-fault passes only when the bench
# prints its FAIL line on that copy.
DELAY_LINE_FAULT_RTL   = $(DELAY_LINE_DIR)/fault_rtl
DELAY_LINE_FAULT       = tests/power/acq_delay_line_fault.svh
DELAY_LINE_FAULT_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(DELAY_LINE_FAULT_RTL)/,$(notdir $(RTL_FILES))) \
                         $(DELAY_LINE_BENCH)

$(DELAY_LINE_FAULT_RTL)/acq_delay_line.sv: $(RTL_FILES) $(DELAY_LINE_FAULT)
	@mkdir -p $(@D)
	@cp $(RTL_FILES) $(@D)/
	@sed -i -e 's/\btaps\b/taps_intact/g' \
	  -e 's/^\([[:space:]]*output[[:space:]]\+logic[[:space:]]*\[743:0\][[:space:]]*\)taps_intact\b/\1taps/' \
	  -e '0,/^);/s//);\n\n  logic [743:0] taps_intact;/' \
	  -e 's|^endmodule|`include "$(DELAY_LINE_FAULT)"\n\nendmodule|' $@
	@grep -q '^ *output *logic *\[743:0\] *taps\b' $@ && grep -q 'logic \[743:0\] taps_intact;' $@ && \
	  grep -q '^`include "$(DELAY_LINE_FAULT)"' $@ || \
	  { echo "check-delay-line-fault: FAIL (no fault placed in $@)"; rm -f $@; exit 1; }

$(DELAY_LINE_DIR)/fault/Vacq_delay_line_tb: $(DELAY_LINE_FAULT_RTL)/acq_delay_line.sv $(DELAY_LINE_FILES)
	$(call build_bench,check-delay-line-fault,$(@D),acq_delay_line_tb,--assert \
	  $(call delay_line_words,$<) $(DELAY_LINE_FAULT_FILES))

.PHONY: check-delay-line-fault

check-delay-line-fault: $(DELAY_LINE_DIR)/fault/Vacq_delay_line_tb
	$(call run_fault_check,check-delay-line-fault,check-delay-line,$(DELAY_LINE_DIR)/fault.log,$< $(BENCH_RUN_WORDS),tap 17 one beat late after a one-cycle stall)

# ============================================================================
# Beam path against release 1.3
# ============================================================================

# The beam bank, the magnitude and the detector are compared cycle by cycle
# with release 1.3's, whose modules are renamed with the suffix _release.
BEAM_PATH_DIR     = $(CHECKS_DIR)/beam_path
BEAM_PATH_BENCH   = tb/acq_bench_pkg.sv tests/pipeline/acq_beam_path_tb.sv
BEAM_PATH_FILES   = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BEAM_PATH_BENCH)
BEAM_PATH_RELEASE = $(BEAM_PATH_DIR)/release_1.3
BEAM_PATH_MODULES = acq_beam_weights acq_clock_gate acq_gated_register acq_beam_bank acq_magnitude \
                    acq_first_max acq_best_beam acq_peak_tracker acq_threshold acq_flag_map \
                    acq_lead_search acq_detector
BEAM_PATH_REFERENCE = $(addprefix $(BEAM_PATH_RELEASE)/rtl/,$(addsuffix .sv,$(BEAM_PATH_MODULES)))

$(BEAM_PATH_RELEASE)/rtl/acq_detector.sv:
	@rm -rf $(BEAM_PATH_RELEASE)
	@mkdir -p $(BEAM_PATH_RELEASE)
	@git archive $(RELEASE_COMMIT_1.3) rtl | tar -x -C $(BEAM_PATH_RELEASE) || \
	  { echo "check-beam-path: FAIL (no RTL of release 1.3 from $(RELEASE_COMMIT_1.3))"; rm -rf $(BEAM_PATH_RELEASE); exit 1; }
	@sed -i -E 's/\b(acq_[a-z_]+)\b/\1_release/g' $(BEAM_PATH_RELEASE)/rtl/*.sv

$(BEAM_PATH_DIR)/Vacq_beam_path_tb: $(BEAM_PATH_RELEASE)/rtl/acq_detector.sv $(BEAM_PATH_FILES)
	$(call build_bench,check-beam-path,$(@D),acq_beam_path_tb,--assert $(BEAM_PATH_FILES) $(BEAM_PATH_REFERENCE))

.PHONY: check-beam-path

check-beam-path: $(BEAM_PATH_DIR)/Vacq_beam_path_tb
	$(call run_check,check-beam-path,$(BEAM_PATH_DIR)/run.log,$< $(BENCH_RUN_WORDS))

# ============================================================================
# Beam path check on a faulty copy
# ============================================================================

# The copy stores every pair term without its eight low bits, as if all
# weights were multiples of 256. check-beam-path-fault passes only when the
# bench prints its FAIL line on that copy.
BEAM_PATH_FAULT_RTL   = $(BEAM_PATH_DIR)/fault_rtl
BEAM_PATH_FAULT_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(BEAM_PATH_FAULT_RTL)/,$(notdir $(RTL_FILES))) \
                        $(BEAM_PATH_BENCH) $(BEAM_PATH_REFERENCE)

$(BEAM_PATH_FAULT_RTL)/acq_beam_bank.sv: $(RTL_FILES)
	@mkdir -p $(@D)
	@cp $(RTL_FILES) $(@D)/
	@sed -i -e 's/^\( *\)return zeros;/\1return 8;/' $@
	@grep -q '^ *return 8;' $@ || \
	  { echo "check-beam-path-fault: FAIL (no fault placed in $@)"; rm -f $@; exit 1; }

$(BEAM_PATH_DIR)/fault/Vacq_beam_path_tb: $(BEAM_PATH_FAULT_RTL)/acq_beam_bank.sv $(BEAM_PATH_RELEASE)/rtl/acq_detector.sv \
                                          $(BEAM_PATH_FILES)
	$(call build_bench,check-beam-path-fault,$(@D),acq_beam_path_tb,--assert $(BEAM_PATH_FAULT_FILES))

.PHONY: check-beam-path-fault

check-beam-path-fault: $(BEAM_PATH_DIR)/fault/Vacq_beam_path_tb
	$(call run_fault_check,check-beam-path-fault,check-beam-path,$(BEAM_PATH_DIR)/fault.log,$< $(BENCH_RUN_WORDS),pair terms cut to their upper bits)

# ============================================================================
# Memory accesses of the accumulator and magnitude latency
# ============================================================================
# ============================================================================
# Memory accesses of the accumulator and magnitude latency
# ============================================================================

SRAM_WRITES_DIR   = $(CHECKS_DIR)/sram_writes
SRAM_WRITES_BENCH = tb/acq_bench_pkg.sv tb/reset_x/acq_ahb_master.sv tests/power/acq_sram_writes_tb.sv
SRAM_WRITES_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(SRAM_WRITES_BENCH)

$(SRAM_WRITES_DIR)/Vacq_sram_writes_tb: $(SRAM_WRITES_FILES)
	$(call build_bench,check-sram-writes,$(@D),acq_sram_writes_tb,--assert $(SRAM_WRITES_FILES))

.PHONY: check-sram-writes

check-sram-writes: $(SRAM_WRITES_DIR)/Vacq_sram_writes_tb
	$(call run_check,check-sram-writes,$(SRAM_WRITES_DIR)/run.log,$< $(BENCH_RUN_WORDS))

# ============================================================================
# Memory access check on release 1.2
# ============================================================================

# Release 1.2's RTL writes the memory on every symbol of a window, the last
# included. check-sram-writes-fault passes only when the bench prints its
# FAIL line on that RTL.
SRAM_WRITES_OLD_RTL = $(SRAM_WRITES_DIR)/release_1.2

$(SRAM_WRITES_OLD_RTL)/design.json:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git archive $(RELEASE_COMMIT_1.2) design.json rtl | tar -x -C $(@D) || \
	  { echo "check-sram-writes-fault: FAIL (no RTL of release 1.2 from $(RELEASE_COMMIT_1.2))"; rm -rf $(@D); exit 1; }

$(SRAM_WRITES_DIR)/old/Vacq_sram_writes_tb: $(SRAM_WRITES_OLD_RTL)/design.json $(SRAM_WRITES_BENCH)
	$(call build_bench,check-sram-writes-fault,$(@D),acq_sram_writes_tb,--assert $(SRAM_MODELS) $(CELL_MODELS) \
	  $(addprefix $(SRAM_WRITES_OLD_RTL)/,$(call design_files,$(SRAM_WRITES_OLD_RTL)/design.json)) $(SRAM_WRITES_BENCH))

.PHONY: check-sram-writes-fault

check-sram-writes-fault: $(SRAM_WRITES_DIR)/old/Vacq_sram_writes_tb
	$(call run_fault_check,check-sram-writes-fault,check-sram-writes,$(SRAM_WRITES_DIR)/old.log,$< $(BENCH_RUN_WORDS),release 1.2's writes on the last symbol)

# ============================================================================
# All of them
# ============================================================================

OWN_CHECKS = check-scan check-reset-x check-reset-x-period check-hold-share check-channels check-latency \
             check-latency-period check-ir check-flat check-rx-wires check-detect check-delay-line check-sram-writes \
             check-beam-path check-bench-period check-start-reset

.PHONY: check-own

# Every check runs, whatever the others gave
check-own:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(OWN_CHECKS) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-own: PASS ($(words $(OWN_CHECKS)) of $(words $(OWN_CHECKS)) checks)"; \
	else echo "check-own: FAIL (see the FAIL lines above)"; exit 1; fi
