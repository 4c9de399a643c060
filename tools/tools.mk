# ============================================================================
# tools.mk : synthesis, equivalence and layout tool names
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR     ?= laypnr

# ============================================================================
# Synthesis
# ============================================================================

# Words common to both levels; macros' Liberty comes after the cells'
SYNTH_WORDS = liberty=$(SLOW_LIB) liberty=$(SRAM_SLOW_LIB) \
              dont_use=$(DONT_USE_CELLS_FILE) hold_only=sg13g2_dlygate4sd3_1 \
              lef=$(TECH_LEF) lef=$(STDCELL_LEF) lef=$(SRAM_LEF) \
              threads=$(THREADS)

# One run of tools/synth.tcl: $(1) top, $(2) output folder, $(3) SDC, $(4) more words
define run_synthesis
	rm -rf $(2)/stages $(2)/reports
	mkdir -p $(2)
	$(GATESYN) tools/synth.tcl top=$(1) netlist=$(2)/$(1).v stages=$(2)/stages reports=$(2)/reports \
	  sdc=$(3) $(SYNTH_WORDS) $(4) 2>&1 | tee $(2)/synth.log
endef

.PHONY: synth-channel synth-top synth-beams

CHANNEL_SYNTH_WORDS = reset=core_rst_n reset=sample_rst_n $(addprefix rtl=,$(CHANNEL_RTL_FILES))

synth-channel: $(CHANNEL_NETLIST)

$(CHANNEL_NETLIST): $(CHANNEL_RTL_FILES) $(CHANNEL_SDC) $(DONT_USE_CELLS_FILE) tools/synth.tcl $(CHANNEL_DESIGN)
	$(call run_synthesis,acq_channel,$(@D),$(CHANNEL_SDC),$(CHANNEL_SYNTH_WORDS))

# The partition is a black box: its ports from the RTL, or its own Liberty
# and LEF once the layout has written them
TOP_SYNTH_WORDS = reset=core_rst_n reset=sample_rst_n reset=fabric_rst_n $(addprefix rtl=,$(RTL_FILES)) \
                  $(if $(CHANNEL_VIEW_LIB),liberty=$(CHANNEL_VIEW_LIB) lef=$(CHANNEL_VIEW_LEF),blackbox=acq_channel)

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(RTL_FILES) $(TOP_SDC) $(DONT_USE_CELLS_FILE) tools/synth.tcl design.json $(CHANNEL_VIEW_LIB)
	$(call run_synthesis,acq_top,$(@D),$(TOP_SDC),$(TOP_SYNTH_WORDS))

# Sizing runs of the top; the parameter is overridden here, never in the RTL
BEAMS_SWEEP = 4 6 8 10 12

synth-beams: $(foreach beams,$(BEAMS_SWEEP),build/synth/beams/$(beams)/acq_top.v)

build/synth/beams/%/acq_top.v: $(RTL_FILES) $(TOP_SDC) $(DONT_USE_CELLS_FILE) tools/synth.tcl design.json $(CHANNEL_VIEW_LIB)
	$(call run_synthesis,acq_top,$(@D),$(TOP_SDC),$(TOP_SYNTH_WORDS) parameter=BEAMS=$*)

# ============================================================================
# Equivalence
# ============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in the real folder with its inputs one folder below.
# Only exit 0 passes; a difference, a time-out or no answer fails the target.
EQUIV_WALL_SECONDS ?= 3600

empty :=
space := $(empty) $(empty)
comma := ,

# Findings that let an x of the RTL stand for any value
EQUIV_X_FINDINGS = ^(x|undriven|full_case|parallel_case)[[:space:]]

# One job: $(1) top, $(2) job folder, $(3) netlist, $(4) stages folder,
# $(5) clocks, $(6) constants, $(7) output ports left out of the comparison,
# $(8) RTL files, $(9) more words of the reference, $(10) more Liberty files
define run_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) $(9) $(addprefix --remove-port ,$(7)) \
	  --findings $(2)/in/ref.found -o $(2)/in/ref.v $(8)
	$(PYTHON_EXE) tools/remove_ports.py --top $(1) $(addprefix --port ,$(7)) $(3) $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	golden_x=free; \
	if grep -Eq '$(EQUIV_X_FINDINGS)' $(2)/in/ref.found; then \
	  grep -E '$(EQUIV_X_FINDINGS)' $(2)/in/ref.found; \
	  golden_x=dont_care; \
	fi; \
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(subst $(space),'$(comma) ',$(abspath $(SLOW_LIB) $(SRAM_SLOW_LIB) $(10)))|" \
	    -e 's|@CLOCKS@|$(5)|' -e 's|@CONSTANTS@|$(6)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/equiv_job.yaml.in > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml 2>&1 | tee equiv.log
endef

CHANNEL_CLOCKS = core_clk, sample_clk

.PHONY: equiv-channel equiv-channel-placed equiv-channel-eco equiv-top

# Synthesized partition against its RTL
equiv-channel: $(CHANNEL_NETLIST)
	$(call run_equivalence,acq_channel,build/acq_channel/equiv,$<,build/acq_channel/synth/stages,$(CHANNEL_CLOCKS),{},,$(CHANNEL_RTL_FILES))

# Last netlist of the layout flow with the scan chains stitched: shift is
# held off, and the chain outputs, which the RTL ties to 0, are left out
CHANNEL_PLACED_NETLIST ?= build/acq_channel/place/acq_channel.v

equiv-channel-placed: $(CHANNEL_PLACED_NETLIST)
	$(call run_equivalence,acq_channel,build/acq_channel/equiv_placed,$<,build/acq_channel/synth/stages,$(CHANNEL_CLOCKS),{scan_en: 0},scan_out,$(CHANNEL_RTL_FILES))

# Netlist after the ECO stage, compared as the placed one
CHANNEL_ECO_NETLIST ?= build/acq_channel/eco/acq_channel.v

equiv-channel-eco: $(CHANNEL_ECO_NETLIST)
	$(call run_equivalence,acq_channel,build/acq_channel/equiv_eco,$<,build/acq_channel/synth/stages,$(CHANNEL_CLOCKS),{scan_en: 0},scan_out,$(CHANNEL_RTL_FILES))

# Synthesized top against its RTL, the partition compared at its pins
TOP_CLOCKS    = core_clk, sample_clk, fabric_clk
TOP_REF_WORDS = $(if $(CHANNEL_VIEW_LIB),--lib $(CHANNEL_VIEW_LIB),--blackbox acq_channel)

equiv-top: $(TOP_NETLIST)
	$(call run_equivalence,acq_top,build/acq_top/equiv,$<,build/acq_top/synth/stages,$(TOP_CLOCKS),{},,$(RTL_FILES),$(TOP_REF_WORDS),$(CHANNEL_VIEW_LIB))

# ============================================================================
# Workload activity
# ============================================================================

# The bench's workload run on the RTL, first whole for the steady windows
# that it prints, then again with the activity of every net and array bit
# of the design recorded from the first window's start, until the run is
# stopped at the last window's end. Times are in ticks of the bench's 1 ps
# precision. A stopped run exits with 1, so its status file must show the
# stop.
ACTIVITY_DIR   = build/activity
ACTIVITY_SAIF  = $(ACTIVITY_DIR)/workload.saif
ACTIVITY_FILES = $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(RTL_FILES) tb/acq_bench_pkg.sv tb/acq_top_tb.sv
ACTIVITY_WORDS = --top acq_top_tb --seed 1 --threads $(THREADS) -nospecify +test=workload +period_ns=$(CORE_PERIOD)

# Figure that the workload run prints, in ticks: $(1) figure name
activity_ticks = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {printf "%.0f", $$3 * 1000}' $(ACTIVITY_DIR)/workload.log)

.PHONY: activity

activity: $(ACTIVITY_SAIF)

$(ACTIVITY_SAIF): $(ACTIVITY_FILES) design.json
	rm -f $@ $(ACTIVITY_DIR)/window.status
	mkdir -p $(ACTIVITY_DIR)
	$(POPPY) sim $(ACTIVITY_WORDS) $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/workload.log 2>&1 || \
	  { tail -n 20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload.log
	from=$(call activity_ticks,power_from_ns); to=$(call activity_ticks,power_to_ns); \
	[ -n "$$from" ] && [ -n "$$to" ] && [ "$$from" -lt "$$to" ] || \
	  { echo "the workload run prints no steady windows"; exit 1; }; \
	$(POPPY) sim $(ACTIVITY_WORDS) +vcd_arrays --activity $@.part --activity-scope acq_top_tb.dut \
	  --activity-from $$from -timeout $$to --status $(ACTIVITY_DIR)/window.status --status-ended \
	  $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/window.log 2>&1; \
	grep -Eq '^timeout [0-9]+$$' $(ACTIVITY_DIR)/window.status || \
	  { cat $(ACTIVITY_DIR)/window.status; tail -n 20 $(ACTIVITY_DIR)/window.log; exit 1; }
	mv $@.part $@

# ============================================================================
# Glitch power estimate
# ============================================================================

include tools/glitch.mk
