# ============================================================================
# glitch.mk : partition glitch power from its layout's delays
# ============================================================================

# The layout judged, and the RTL, bench and constraints that it was built
# from, stand under one root: this tree or a release's (for example
# GLITCH_ROOT=build/releases/1.3). A root's files may be named one by one.
GLITCH_ROOT      ?= .
GLITCH_DIR       ?= build/glitch/run
GLITCH_NETLIST   ?= $(GLITCH_ROOT)/build/acq_channel/eco/acq_channel.v
GLITCH_SPEF      ?= $(GLITCH_ROOT)/build/acq_channel/eco/acq_channel.spef
GLITCH_DEF       ?= $(GLITCH_ROOT)/build/acq_channel/eco/acq_channel.def
GLITCH_SDC       ?= $(GLITCH_ROOT)/constraints/acq_channel_func.sdc
GLITCH_DESIGN    ?= $(GLITCH_ROOT)/design.json
GLITCH_BENCH     ?= $(GLITCH_ROOT)/tb/acq_bench_pkg.sv $(GLITCH_ROOT)/tb/acq_top_tb.sv

# Sign-off's power of each cell, for comparison with the run without
# delays (power/instances.tsv of a sign-off run), or empty
GLITCH_REFERENCE_POWER ?=

GLITCH_PERIOD_NS  ?= 7.142
GLITCH_WINDOWS    ?= 2
GLITCH_PARTITIONS ?= u_channel0 u_channel1 u_channel2 u_channel3

# Inputs follow their recorded change by this much. It lies inside the
# input budgets of both clocks at 6.010 ns and above (half the core
# period, 3.5 ns on rx_data) and past the partition's clock insertion.
GLITCH_LAG_NS ?= 2.9

# The bench's steady windows start at its second result
GLITCH_FIRST_RESULT = 2
GLITCH_LAST_RESULT  = $(shell echo $$(($(GLITCH_FIRST_RESULT) + $(GLITCH_WINDOWS))))

# The simulator's commands stand in tools/glitch.mk
glitch_record_sim ?= $(error glitch_record_sim is set in tools/glitch.mk)
glitch_zero_sim   ?= $(error glitch_zero_sim is set in tools/glitch.mk)
glitch_delay_sim  ?= $(error glitch_delay_sim is set in tools/glitch.mk)

STA ?= sta

GLITCH_ROOT_PATH = $(abspath $(GLITCH_ROOT))
GLITCH_PATH      = $(abspath $(GLITCH_DIR))
GLITCH_RTL       = $(if $(wildcard $(GLITCH_DESIGN)),$(addprefix $(GLITCH_ROOT_PATH)/,$(call design_files,$(GLITCH_DESIGN))))
GLITCH_TYP_LIBS  = $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
GLITCH_MODELS    = $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GLITCH_INPUTS    = $(GLITCH_NETLIST) $(GLITCH_SPEF) $(GLITCH_DEF) $(GLITCH_SDC) $(GLITCH_DESIGN) $(GLITCH_BENCH) \
                   $(GLITCH_REFERENCE_POWER)
GLITCH_SCRIPT    = $(PYTHON_EXE) scripts/glitch_activity.py

# A missing or empty input fails the estimate: $(1) files
define glitch_require
	@for file in $(1); do \
	  [ -s "$$file" ] || { echo "glitch-channel: FAIL (no $$file)"; exit 1; }; \
	done
endef

# ============================================================================
# Inputs
# ============================================================================

# The netlist must hold exactly the DEF's instances and the SPEF must be
# the partition's. The digests of every input are kept with the results.
.PHONY: glitch-inputs

glitch-inputs:
	$(call glitch_require,$(GLITCH_INPUTS))

$(GLITCH_DIR)/inputs.sha256: $(wildcard $(GLITCH_INPUTS)) | glitch-inputs
	@mkdir -p $(@D)
	@$(GLITCH_SCRIPT) inputs --netlist $(GLITCH_NETLIST) --def $(GLITCH_DEF) --spef $(GLITCH_SPEF) \
	  $(addprefix --extra ,$(GLITCH_SDC) $(GLITCH_DESIGN) $(GLITCH_BENCH) $(GLITCH_RTL) $(GLITCH_REFERENCE_POWER)) \
	  --output $@

# The file is written only when a setting changes, so that the runs are
# made again for a new period, window count or lag
GLITCH_SETTINGS = period_ns $(GLITCH_PERIOD_NS) windows $(GLITCH_WINDOWS) lag_ns $(GLITCH_LAG_NS)

$(GLITCH_DIR)/settings.txt: glitch-inputs
	@mkdir -p $(@D)
	@echo '$(GLITCH_SETTINGS)' | cmp -s - $@ || echo '$(GLITCH_SETTINGS)' > $@

# ============================================================================
# Workload run of the RTL with the recorders
# ============================================================================

# The run stops a few cycles after the last result of the window. Its
# first result must be the one at which the bench starts its power window.
$(GLITCH_DIR)/window.txt: $(GLITCH_DIR)/inputs.sha256 $(GLITCH_DIR)/settings.txt tests/glitch/acq_glitch_recorder.sv $(GLITCH_RTL)
	@rm -rf $(@D)/trace $@
	@mkdir -p $(@D)/trace
	@cd $(GLITCH_ROOT) && $(call glitch_record_sim,+test=workload +period_ns=$(GLITCH_PERIOD_NS) \
	  +glitch_trace=$(GLITCH_PATH)/trace +glitch_last_result=$(GLITCH_LAST_RESULT) \
	  $(GLITCH_MODELS) $(GLITCH_RTL) $(abspath $(GLITCH_BENCH)) $(abspath tests/glitch/acq_glitch_recorder.sv)) \
	  > $(GLITCH_PATH)/record.log 2>&1 || \
	  { tail -n 20 $(@D)/record.log; echo "glitch-channel: FAIL (the workload run stopped, see $(@D)/record.log)"; exit 1; }
	@grep -q '^GLITCH RECORD stopped .* after result $(GLITCH_LAST_RESULT)$$' $(@D)/record.log || \
	  { echo "glitch-channel: FAIL (the workload run did not reach result $(GLITCH_LAST_RESULT))"; exit 1; }
	@figure=$$(awk '$$1 == "FIGURE" && $$2 == "power_from_ns" {printf "%.0f", $$3 * 1000}' $(@D)/record.log); \
	from=$$(awk '$$1 == $(GLITCH_FIRST_RESULT) {print $$2}' $(@D)/trace/results.txt); \
	to=$$(awk '$$1 == $(GLITCH_LAST_RESULT) {print $$2}' $(@D)/trace/results.txt); \
	period=$$(awk 'BEGIN {printf "%.0f", $(GLITCH_PERIOD_NS) * 1000}'); \
	[ -n "$$figure" ] && [ -n "$$from" ] && [ -n "$$to" ] || \
	  { echo "glitch-channel: FAIL (no power window in $(@D)/record.log and $(@D)/trace/results.txt)"; exit 1; }; \
	[ $$((from - figure)) -ge 0 ] && [ $$((from - figure)) -le $$period ] || \
	  { echo "glitch-channel: FAIL (result $(GLITCH_FIRST_RESULT) at $$from ps, the bench's window at $$figure ps)"; exit 1; }; \
	echo "$$from $$to" > $@; \
	echo "activity window $$from to $$to ps"

# ============================================================================
# Delays of the layout
# ============================================================================

$(GLITCH_DIR)/acq_channel_typ.sdf: $(GLITCH_DIR)/inputs.sha256 scripts/glitch_sdf.tcl scripts/corner_libraries.tcl
	@cd $(GLITCH_ROOT) && GLITCH_NETLIST=$(abspath $(GLITCH_NETLIST)) GLITCH_SPEF=$(abspath $(GLITCH_SPEF)) \
	  GLITCH_SDC=$(abspath $(GLITCH_SDC)) GLITCH_SDF=$(GLITCH_PATH)/acq_channel_typ.sdf PDK_ROOT=$(PDK_ROOT) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit $(abspath scripts/glitch_sdf.tcl) \
	  > $(GLITCH_PATH)/sdf.log 2>&1 || \
	  { grep -E '^(Error|no parasitics)' $(@D)/sdf.log; echo "glitch-channel: FAIL (no SDF, see $(@D)/sdf.log)"; exit 1; }
	@grep -q '^GLITCH SDF written' $(@D)/sdf.log && [ -s $@ ] || \
	  { echo "glitch-channel: FAIL (the SDF run did not finish, see $(@D)/sdf.log)"; exit 1; }

# ============================================================================
# Cell groups
# ============================================================================

$(GLITCH_DIR)/groups.tsv: $(GLITCH_DIR)/inputs.sha256 scripts/glitch_activity.py
	$(GLITCH_SCRIPT) groups --netlist $(GLITCH_NETLIST) $(addprefix --liberty ,$(GLITCH_TYP_LIBS)) --output $@

# ============================================================================
# Replays of each partition's ports
# ============================================================================

GLITCH_REPLAY_FILES = $(GLITCH_MODELS) $(GLITCH_NETLIST) tests/glitch/acq_glitch_replay.sv

# Words of one replay: $(1) partition, $(2) run
glitch_replay_words = +glitch_prefix=$(GLITCH_PATH)/trace/$(1) +glitch_check=$(GLITCH_PATH)/$(1)/$(2)_outputs.txt \
  +glitch_lag_ps=$$(awk 'BEGIN {printf "%.0f", $(GLITCH_LAG_NS) * 1000}') +glitch_stop_ps=$$to $(GLITCH_REPLAY_FILES)

# A replay must reach the window's end and give the RTL's outputs at every
# falling core clock of the window: $(1) partition, $(2) run, $(3) command
define glitch_replay
	@mkdir -p $(GLITCH_DIR)/$(1)
	@rm -f $(GLITCH_DIR)/$(1)/$(2).saif $(GLITCH_DIR)/$(1)/$(2).saif.part
	@read from to < $(GLITCH_DIR)/window.txt; \
	$(3) > $(GLITCH_DIR)/$(1)/$(2).log 2>&1 || \
	  { tail -n 20 $(GLITCH_DIR)/$(1)/$(2).log; echo "glitch-channel: FAIL ($(1) $(2) replay stopped)"; exit 1; }; \
	grep -q "^GLITCH REPLAY stopped at $$to ps" $(GLITCH_DIR)/$(1)/$(2).log && [ -s $(GLITCH_DIR)/$(1)/$(2).saif.part ] || \
	  { echo "glitch-channel: FAIL ($(1) $(2) replay did not reach $$to ps)"; exit 1; }; \
	$(GLITCH_SCRIPT) outputs --label "$(1) $(2)" --reference $(GLITCH_DIR)/trace/$(1)_outputs.txt \
	  --replay $(GLITCH_DIR)/$(1)/$(2)_outputs.txt --from-ps $$from --to-ps $$to
	@mv $(GLITCH_DIR)/$(1)/$(2).saif.part $(GLITCH_DIR)/$(1)/$(2).saif
endef

$(GLITCH_DIR)/%/zero.saif: $(GLITCH_DIR)/window.txt tests/glitch/acq_glitch_replay.sv
	$(call glitch_replay,$*,zero,$(call glitch_zero_sim,$(GLITCH_DIR)/$*/zero.saif.part,$$from,$(call glitch_replay_words,$*,zero)))

$(GLITCH_DIR)/%/delay.saif: $(GLITCH_DIR)/window.txt $(GLITCH_DIR)/acq_channel_typ.sdf tests/glitch/acq_glitch_replay.sv
	$(call glitch_replay,$*,delay,$(call glitch_delay_sim,$(GLITCH_DIR)/$*/delay.saif.part,$$from,$(call glitch_replay_words,$*,delay),$(GLITCH_PATH)/acq_channel_typ.sdf,$(GLITCH_DIR)/$*/delay_checks.tsv))

# ============================================================================
# Power of each run
# ============================================================================

# $(1) partition, $(2) run
define glitch_power
	$(GLITCH_SCRIPT) pins --netlist $(GLITCH_NETLIST) --saif $(GLITCH_DIR)/$(1)/$(2).saif --output $(GLITCH_DIR)/$(1)/$(2)_pins.saif
	@cd $(GLITCH_ROOT) && GLITCH_NETLIST=$(abspath $(GLITCH_NETLIST)) GLITCH_SPEF=$(abspath $(GLITCH_SPEF)) \
	  GLITCH_SDC=$(abspath $(GLITCH_SDC)) GLITCH_PIN_SAIF=$(GLITCH_PATH)/$(1)/$(2)_pins.saif \
	  GLITCH_POWER_TABLE=$(GLITCH_PATH)/$(1)/$(2)_power.tsv PDK_ROOT=$(PDK_ROOT) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit $(abspath scripts/glitch_power.tcl) \
	  > $(GLITCH_PATH)/$(1)/$(2)_power.log 2>&1 || \
	  { grep '^Error' $(GLITCH_DIR)/$(1)/$(2)_power.log; echo "glitch-channel: FAIL ($(1) $(2) power did not finish)"; exit 1; }
	@grep -q '^GLITCH POWER table written' $(GLITCH_DIR)/$(1)/$(2)_power.log || \
	  { echo "glitch-channel: FAIL ($(1) $(2) power did not finish)"; exit 1; }
endef

$(GLITCH_DIR)/%/zero_power.tsv: $(GLITCH_DIR)/%/zero.saif scripts/glitch_power.tcl scripts/corner_libraries.tcl
	$(call glitch_power,$*,zero)

$(GLITCH_DIR)/%/delay_power.tsv: $(GLITCH_DIR)/%/delay.saif scripts/glitch_power.tcl scripts/corner_libraries.tcl
	$(call glitch_power,$*,delay)

# ============================================================================
# Comparison
# ============================================================================

$(GLITCH_DIR)/%/compare.tsv: $(GLITCH_DIR)/%/zero_power.tsv $(GLITCH_DIR)/%/delay_power.tsv $(GLITCH_DIR)/groups.tsv \
                             scripts/glitch_activity.py
	$(GLITCH_SCRIPT) compare --netlist $(GLITCH_NETLIST) $(addprefix --liberty ,$(GLITCH_TYP_LIBS)) \
	  --groups $(GLITCH_DIR)/groups.tsv --zero-saif $(GLITCH_DIR)/$*/zero.saif --delay-saif $(GLITCH_DIR)/$*/delay.saif \
	  --zero-power $(GLITCH_DIR)/$*/zero_power.tsv --delay-power $(GLITCH_DIR)/$*/delay_power.tsv \
	  $(addprefix --reference-power ,$(GLITCH_REFERENCE_POWER)) --output $@ | tee $(GLITCH_DIR)/$*/compare.txt

$(GLITCH_DIR)/summary.txt: $(foreach partition,$(GLITCH_PARTITIONS),$(GLITCH_DIR)/$(partition)/compare.tsv)
	$(GLITCH_SCRIPT) summary --output $@ $^

.PHONY: glitch-channel glitch-channel-fault

# Runs and their power are kept for the comparison and the fault runs
.SECONDARY: $(foreach partition,$(GLITCH_PARTITIONS),$(addprefix $(GLITCH_DIR)/$(partition)/,\
              zero.saif delay.saif zero_power.tsv delay_power.tsv))

glitch-channel: $(GLITCH_DIR)/summary.txt

# ============================================================================
# Comparison on faulty inputs
# ============================================================================

# One net of the netlist renamed, as if the netlist had lost it, and one
# data bit of a replay's outputs flipped inside the window. Both steps must
# fail on their copies.
GLITCH_FAULT_DIR       = $(GLITCH_DIR)/fault
GLITCH_FAULT_PARTITION = $(firstword $(GLITCH_PARTITIONS))

glitch-channel-fault: $(GLITCH_DIR)/$(GLITCH_FAULT_PARTITION)/compare.tsv
	@rm -rf $(GLITCH_FAULT_DIR)
	@mkdir -p $(GLITCH_FAULT_DIR)
	@net=$$(awk -F'\t' '$$3 == "tap selection" {print $$1; exit}' $(GLITCH_DIR)/groups.tsv); \
	line=$$(grep -n "^ *sg13g2_[a-z0-9_]* $$net " $(GLITCH_NETLIST) | head -n 1 | cut -d: -f1); \
	[ -n "$$line" ] || { echo "glitch-channel-fault: FAIL (no cell $$net in $(GLITCH_NETLIST))"; exit 1; }; \
	awk -v first=$$line 'NR >= first && !done && /\.(X|Y)\(/ { \
	  if (!sub(/\.Y\([^)]*\)/, ".Y(glitch_lost_net)")) sub(/\.X\([^)]*\)/, ".X(glitch_lost_net)"); done = 1 } {print}' \
	  $(GLITCH_NETLIST) > $(GLITCH_FAULT_DIR)/acq_channel.v; \
	cmp -s $(GLITCH_NETLIST) $(GLITCH_FAULT_DIR)/acq_channel.v && \
	  { echo "glitch-channel-fault: FAIL (no net renamed at cell $$net)"; exit 1; }; \
	echo "output net of $$net renamed"
	@status=0; $(GLITCH_SCRIPT) compare --netlist $(GLITCH_FAULT_DIR)/acq_channel.v $(addprefix --liberty ,$(GLITCH_TYP_LIBS)) \
	  --groups $(GLITCH_DIR)/groups.tsv --zero-saif $(GLITCH_DIR)/$(GLITCH_FAULT_PARTITION)/zero.saif \
	  --delay-saif $(GLITCH_DIR)/$(GLITCH_FAULT_PARTITION)/delay.saif \
	  --zero-power $(GLITCH_DIR)/$(GLITCH_FAULT_PARTITION)/zero_power.tsv \
	  --delay-power $(GLITCH_DIR)/$(GLITCH_FAULT_PARTITION)/delay_power.tsv \
	  --output $(GLITCH_FAULT_DIR)/compare.tsv > $(GLITCH_FAULT_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(GLITCH_FAULT_DIR)/compare.log; \
	[ $$status -ne 0 ] && grep -q '^glitch compare: FAIL' $(GLITCH_FAULT_DIR)/compare.log || \
	  { echo "glitch-channel-fault: FAIL (the comparison passed a netlist with a net missing)"; exit 1; }
	@read from to < $(GLITCH_DIR)/window.txt; \
	awk -v from=$$from '!done && $$1 > from {bit = substr($$2, 20, 1); \
	  $$2 = substr($$2, 1, 19) (bit == "0" ? "1" : "0") substr($$2, 21); done = 1} {print}' \
	  $(GLITCH_DIR)/$(GLITCH_FAULT_PARTITION)/delay_outputs.txt > $(GLITCH_FAULT_DIR)/delay_outputs.txt; \
	status=0; $(GLITCH_SCRIPT) outputs --label "$(GLITCH_FAULT_PARTITION) delay, one bit flipped" \
	  --reference $(GLITCH_DIR)/trace/$(GLITCH_FAULT_PARTITION)_outputs.txt --replay $(GLITCH_FAULT_DIR)/delay_outputs.txt \
	  --from-ps $$from --to-ps $$to > $(GLITCH_FAULT_DIR)/outputs.log 2>&1 || status=$$?; \
	cat $(GLITCH_FAULT_DIR)/outputs.log; \
	[ $$status -ne 0 ] && grep -q '^glitch outputs .*: FAIL' $(GLITCH_FAULT_DIR)/outputs.log || \
	  { echo "glitch-channel-fault: FAIL (the output check passed a flipped bit)"; exit 1; }
	@echo "glitch-channel-fault: PASS (a missing net and a flipped output bit were both refused)"
