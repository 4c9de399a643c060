# ============================================================================
# eco.mk : release 1.1, the detection interrupt as an ECO of the top
# ============================================================================

# The ECO starts from release 1.0's routed top, which the targets above
# rebuild from the frozen RTL and scripts. Its RTL and bench are a copy
# with eco/irq.patch applied.
IRQ_DIR     := build/irq
IRQ_SRC     := $(IRQ_DIR)/src
IRQ_PATCH   := eco/irq.patch
IRQ_CONFIG  := signoff/acq_top_irq.toml
IRQ_START   := $(TOP_DIR)/eco/acq_top.odb

# The repair stage and the views run the frozen level scripts, which write
# under build/acq_top of the folder they run in. That folder is a shadow
# root of the project with its own build/acq_top.
IRQ_ROOT    := $(IRQ_DIR)/root
IRQ_LAYOUT  := $(IRQ_ROOT)/build/acq_top/eco
IRQ_VIEWS   := $(IRQ_ROOT)/build/acq_top/views

# ============================================================================
# Patched sources
# ============================================================================

IRQ_COPIED := rtl tb model design.json

# The copy's design description names the copy's files from the project root
$(IRQ_SRC)/design.json: $(IRQ_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/*/*.sv tb/*/*.v model/*.py) design.json
	rm -rf $(IRQ_SRC)
	mkdir -p $(IRQ_SRC)
	cp -r $(IRQ_COPIED) $(IRQ_SRC)/
	patch -s -p1 -d $(IRQ_SRC) < $(IRQ_PATCH)
	$(PYTHON_EXE) -c 'import json, sys; \
	  root = sys.argv[1]; d = json.load(open(root + "/design.json")); \
	  local = lambda path: root + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  d["files"] = [local(f) for f in d["files"]]; \
	  d["bench"]["files"] = [local(f) for f in d["bench"]["files"]]; \
	  d["model"] = local(d["model"]); \
	  json.dump(d, open(root + "/design.json", "w"), indent=2)' $(IRQ_SRC)

IRQ_RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(IRQ_SRC)/design.json 2>/dev/null)

.PHONY: source-irq
source-irq: $(IRQ_SRC)/design.json

# ============================================================================
# Layout
# ============================================================================

# Shadow root: the project's scripts and the partition's build, and a
# build/acq_top of its own
$(IRQ_ROOT)/.links:
	mkdir -p $(IRQ_ROOT)/build/acq_top
	for item in flow scripts constraints eco; do ln -sfn $(CURDIR)/$$item $(IRQ_ROOT)/$$item; done
	for item in lib acq_channel; do ln -sfn $(abspath build/$$item) $(IRQ_ROOT)/build/$$item; done
	touch $@

# The change: new cells in free sites beside the logic they serve, chains
# and trees extended, the touched nets routed again
$(IRQ_DIR)/change/inputs.sha256: $(TOP_DIR)/eco/inputs.sha256 eco/irq_change.tcl $(FLOW_COMMON) FORCE
	$(stage_digest)

$(IRQ_DIR)/change/acq_top.odb: $(IRQ_DIR)/change/inputs.sha256 $(IRQ_START)
	$(call run_stage,acq_top,eco/irq_change.tcl,$(@D)/stage.log,FLOW_FROM=$(IRQ_START) FLOW_OUT_DIR=$(@D) FLOW_CORNERS="slow fast",$(ROUTE_THREADS))

# Repair of what the change broke, by the ECO stage of release 1.0
$(IRQ_LAYOUT)/inputs.sha256: $(IRQ_DIR)/change/inputs.sha256 $(ECO_COMMON) FORCE
	$(stage_digest)

# A stage of the frozen scripts in the shadow root: $(1) script, $(2) log
# under the root, $(3) more variables, $(4) threads if not the default
define run_rooted_stage
	mkdir -p $(IRQ_ROOT)/$(dir $(2))
	cd $(IRQ_ROOT) && FLOW_LEVEL=acq_top $(3) $(or $(PNR),$(error PNR names the place-and-route tool in tools/tools.mk)) \
	  -no_splash -threads $(or $(4),$(FLOW_THREADS)) -log $(2) -exit $(1)
endef

$(IRQ_LAYOUT)/acq_top.odb: $(IRQ_LAYOUT)/inputs.sha256 $(IRQ_DIR)/change/acq_top.odb $(IRQ_ROOT)/.links
	$(call run_rooted_stage,flow/eco.tcl,build/acq_top/eco/stage.log,FLOW_FROM=$(abspath $(IRQ_DIR)/change/acq_top.odb) FLOW_CORNERS="slow fast",$(ROUTE_THREADS))
	$(call gds_and_picture,acq_top,$(@D))

# Views for the hand-off, one corner a session
$(IRQ_VIEWS)/inputs.sha256: $(IRQ_LAYOUT)/inputs.sha256 $(CHANNEL_DIR)/views/inputs.sha256 flow/acq_top_views.tcl FORCE
	$(stage_digest)

$(IRQ_VIEWS)/acq_top.lef: $(IRQ_VIEWS)/inputs.sha256 $(IRQ_LAYOUT)/acq_top.odb $(CHANNEL_DIR)/views/acq_channel.lef $(IRQ_ROOT)/.links
	$(call run_rooted_stage,flow/acq_top_views.tcl,build/acq_top/views/slow.log,FLOW_FROM=build/acq_top/eco/acq_top.odb FLOW_CORNER=slow)
	$(call run_rooted_stage,flow/acq_top_views.tcl,build/acq_top/views/typ.log,FLOW_FROM=build/acq_top/eco/acq_top.odb FLOW_CORNER=typ)
	$(call run_rooted_stage,flow/acq_top_views.tcl,build/acq_top/views/fast.log,FLOW_FROM=build/acq_top/eco/acq_top.odb FLOW_CORNER=fast)

# Where the new cells went: the die and each group of them closer
$(IRQ_DIR)/pictures/irq_cells_die.png: $(IRQ_LAYOUT)/acq_top.odb eco/irq_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/irq_picture.py --gds $(IRQ_LAYOUT)/acq_top.gds --lef $(STDCELL_LEF) \
	  --summary $(IRQ_DIR)/change/summary.txt --output-dir $(@D)

.PHONY: change-irq eco-irq views-irq picture-irq
change-irq: $(IRQ_DIR)/change/acq_top.odb
eco-irq: $(IRQ_LAYOUT)/acq_top.odb
views-irq: $(IRQ_VIEWS)/acq_top.lef
picture-irq: $(IRQ_DIR)/pictures/irq_cells_die.png

# ============================================================================
# Sign-off
# ============================================================================

# The partition's run comes first, since the top's levels check reads it
.PHONY: signoff-irq
signoff-irq: views-channel eco-irq $(IRQ_NETLIST) source-irq
	rm -f $(IRQ_DIR)/signoff.failed
	$(PYTHON_EXE) scripts/ir_sources.py --settings flow/settings.tcl --config $(IRQ_CONFIG) || touch $(IRQ_DIR)/signoff.failed
	test -e build/signoff/acq_channel/report.json || \
	  signoff run signoff/acq_channel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch $(IRQ_DIR)/signoff.failed
	signoff run $(IRQ_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch $(IRQ_DIR)/signoff.failed
	$(MAKE) check-own-irq || touch $(IRQ_DIR)/signoff.failed
	$(MAKE) check-cells-irq || touch $(IRQ_DIR)/signoff.failed
	test ! -e $(IRQ_DIR)/signoff.failed

# The project's checks on the ECO layout and the patched RTL
IRQ_CHECK_WORDS = CHECKS_DIR=$(IRQ_DIR)/checks \
  SCAN_TOP_NETLIST=$(IRQ_LAYOUT)/acq_top.v SCAN_TOP_CHAINS=$(IRQ_DIR)/change/chains.txt \
  RESET_X_FILES="$(SRAM_MODELS) $(CELL_MODELS) $(IRQ_RTL_FILES) $(IRQ_SRC)/tb/acq_bench_pkg.sv $(IRQ_SRC)/tb/reset_x/acq_ahb_master.sv $(IRQ_SRC)/tb/reset_x/acq_reset_x_tb.sv" \
  LATENCY_FILES="$(SRAM_MODELS) $(CELL_MODELS) $(IRQ_RTL_FILES) $(IRQ_SRC)/tb/acq_bench_pkg.sv $(IRQ_SRC)/tb/reset_x/acq_ahb_master.sv $(IRQ_SRC)/tb/latency/acq_latency_tb.sv" \
  HOLD_LAYOUTS="$(CHANNEL_DIR)/eco/acq_channel.def $(IRQ_LAYOUT)/acq_top.def" \
  CHANNEL_LAYOUT=$(IRQ_LAYOUT)/acq_top.def \
  IR_REPORTS="build/signoff/acq_top_irq/report.json build/signoff/acq_channel/report.json" \
  FLAT_TOP_NETLIST=$(IRQ_LAYOUT)/acq_top.v FLAT_TOP_SPEF=$(IRQ_LAYOUT)/acq_top_%.spef

.PHONY: check-own-irq check-cells-irq
check-own-irq: source-irq
	$(MAKE) check-own $(IRQ_CHECK_WORDS)

check-cells-irq: $(APPROVED_CELLS) $(IRQ_NETLIST)
	$(PYTHON_EXE) scripts/check_cells.py --approved $(APPROVED_CELLS) $(CELL_MACROS) $(IRQ_NETLIST) \
	  $(wildcard $(IRQ_DIR)/change/acq_top.v $(IRQ_DIR)/change/acq_top.def) \
	  $(IRQ_LAYOUT)/acq_top.v $(IRQ_LAYOUT)/acq_top.def $(IRQ_LAYOUT)/acq_top.gds

# ============================================================================
# Hand-off
# ============================================================================

# Release 1.0's partition with the ECO's top, in the layout of 1.0's hand-off
IRQ_HANDOFF_DIR ?= $(IRQ_DIR)/handoff

.PHONY: handoff-irq
handoff-irq: views-channel views-irq $(APPROVED_CELLS)
	$(MAKE) handoff HANDOFF_DIR=$(IRQ_HANDOFF_DIR) HANDOFF_VIEW_TARGETS= \
	  HANDOFF_LAYOUT_acq_top=$(IRQ_LAYOUT) HANDOFF_VIEWS_acq_top=$(IRQ_VIEWS) \
	  HANDOFF_RUN=irq-$(HANDOFF_RUN)
