# ============================================================================
# Makefile : library, synthesis, cell-check and equivalence targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS    ?= 4

# The stage scripts read the kit and flow paths from the environment
export PDK_ROOT FLOW_HOME PYTHON_EXE

# ============================================================================
# Kit
# ============================================================================

KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB  = $(KIT_REF)/sg13g2_stdcell/lib
CORNER_LIBS  = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_LIB     = $(firstword $(CORNER_LIBS))

SRAM         = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_SLOW_LIB = $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF     = $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
TECH_LEF     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# ============================================================================
# Design
# ============================================================================

# Source lists and their order come from the design descriptions
design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_FILES         := $(call design_files,design.json)
CHANNEL_DESIGN     = $(firstword $(wildcard designs/acq_channel.json) design.json)
CHANNEL_RTL_FILES := $(call design_files,$(CHANNEL_DESIGN))

# Core period of the release as the top's constraints give it, which the
# own benches and the workload activity run take
CORE_PERIOD := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/acq_top_func.sdc)

CHANNEL_NETLIST = build/acq_channel/synth/acq_channel.v
TOP_NETLIST     = build/acq_top/synth/acq_top.v

# Constraints of the functional mode, or a stand-in with the clocks alone
CHANNEL_SDC = $(firstword $(wildcard constraints/acq_channel_func.sdc) build/synth/acq_channel_clocks.sdc)
TOP_SDC     = $(firstword $(wildcard constraints/acq_top_func.sdc) build/synth/acq_top_clocks.sdc)

# Timing views of the hardened partition, once the layout has written them
CHANNEL_VIEW_LIB = $(wildcard build/acq_channel/views/acq_channel_slow.lib)
CHANNEL_VIEW_LEF = $(wildcard build/acq_channel/views/acq_channel.lef)

# ============================================================================
# Approved cell list
# ============================================================================

APPROVED_CELLS = build/lib/approved_cells.txt
DONT_USE_CELLS_FILE = build/lib/dont_use.txt

.PHONY: lib
lib: $(APPROVED_CELLS)

$(APPROVED_CELLS) $(DONT_USE_CELLS_FILE) &: scripts/approved_cells.py $(CORNER_LIBS)
	$(PYTHON_EXE) scripts/approved_cells.py --output-dir build/lib $(CORNER_LIBS)

# ============================================================================
# Cell-list check
# ============================================================================

CELL_MACROS = --macro '$(SRAM)' --macro acq_channel

# Synthesized netlists are required; layouts are checked once they exist
CHECK_CELLS_FILES = $(CHANNEL_NETLIST) $(TOP_NETLIST) \
                    $(wildcard build/acq_channel/place/acq_channel.v build/acq_channel/place/acq_channel.def) \
                    $(wildcard build/acq_channel/final/acq_channel.v build/acq_channel/final/acq_channel.def) \
                    $(wildcard build/acq_channel/final/acq_channel.gds) \
                    $(wildcard build/acq_channel/eco/acq_channel.v build/acq_channel/eco/acq_channel.def) \
                    $(wildcard build/acq_channel/eco/acq_channel.gds) \
                    $(wildcard build/acq_top/place/acq_top.v build/acq_top/place/acq_top.def) \
                    $(wildcard build/acq_top/final/acq_top.v build/acq_top/final/acq_top.def) \
                    $(wildcard build/acq_top/final/acq_top.gds) \
                    $(wildcard build/acq_top/eco/acq_top.v build/acq_top/eco/acq_top.def) \
                    $(wildcard build/acq_top/eco/acq_top.gds)

.PHONY: check-cells
check-cells: $(APPROVED_CELLS) $(CHANNEL_NETLIST) $(TOP_NETLIST)
	$(PYTHON_EXE) scripts/check_cells.py --approved $(APPROVED_CELLS) $(CELL_MACROS) $(CHECK_CELLS_FILES)

# ============================================================================
# Clock-only constraints for synthesis before the real ones exist
# ============================================================================

build/synth/acq_channel_clocks.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name core_clk -period 6.010 [get_ports core_clk]' \
	  'create_clock -name sample_clk -period 8.012 [get_ports sample_clk]' \
	  'set_clock_groups -asynchronous -group core_clk -group sample_clk' > $@

build/synth/acq_top_clocks.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name core_clk -period 6.010 [get_ports core_clk]' \
	  'create_clock -name sample_clk -period 8.012 [get_ports sample_clk]' \
	  'create_clock -name fabric_clk -period 16.666 [get_ports fabric_clk]' \
	  'set_clock_groups -asynchronous -group core_clk -group sample_clk -group fabric_clk' > $@

# ============================================================================
# Tool targets: synthesis and equivalence
# ============================================================================

include tools/tools.mk

# ============================================================================
# Layout
# ============================================================================

-include flow/flow.mk

# ============================================================================
# Project checks
# ============================================================================

include tools/checks.mk
include scripts/checks.mk
include scripts/study.mk
include scripts/glitch.mk
include scripts/bench_faults.mk

# ============================================================================
# Releases
# ============================================================================

# Each release is rebuilt from its release commit, archived into a root of
# its own under build/releases with its own build folder. Release 1.1's top
# is release 1.0's with the interrupt added as an ECO, so its root rebuilds
# release 1.0 on the way.
RELEASES            = 1.0 1.1 1.2 1.3 1.4
RELEASE_COMMIT_1.0  = adf88d0
RELEASE_COMMIT_1.1  = 086ac73
RELEASE_COMMIT_1.2  = 62899a9
RELEASE_COMMIT_1.3  = 1bf7cfb
RELEASE_COMMIT_1.4  = f3e2645
RELEASE_LAYOUT_1.0  = eco-top
RELEASE_LAYOUT_1.1  = eco-irq
RELEASE_LAYOUT_1.2  = eco-top
RELEASE_LAYOUT_1.3  = eco-top
RELEASE_LAYOUT_1.4  = eco-top
RELEASE_SIGNOFF_1.0 = signoff
RELEASE_SIGNOFF_1.1 = signoff-irq
RELEASE_SIGNOFF_1.2 = signoff
RELEASE_SIGNOFF_1.3 = signoff
RELEASE_SIGNOFF_1.4 = signoff
RELEASE_DIGESTS     = runs/release_digests.csv

build/releases/%/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_COMMIT_$*) | tar -x -C $(@D)

.PHONY: $(addprefix layout-,$(RELEASES)) $(addprefix signoff-,$(RELEASES)) check-releases

# The partition's views come first, in a make of their own: the top's
# synthesis reads the partition's Liberty only if it exists by then, as it
# did in each release run, and takes a black box otherwise
$(addprefix layout-,$(RELEASES)): layout-%: build/releases/%/Makefile
	$(MAKE) -C build/releases/$* views-channel
	$(MAKE) -C build/releases/$* $(RELEASE_LAYOUT_$*)

$(addprefix signoff-,$(RELEASES)): signoff-%: layout-%
	$(MAKE) -C build/releases/$* $(RELEASE_SIGNOFF_$*)

# Release 1.3's sign-off holds both levels to release 1.2's DEFs, and its
# own make would archive and build release 1.2 again inside its root. The
# root gets a link to the release 1.2 root here instead, so the frozen
# start DEFs are the ones that check-releases compares.
signoff-1.3: build/releases/1.3/build/releases/1.2

build/releases/1.3/build/releases/1.2: | build/releases/1.3/Makefile layout-1.2
	mkdir -p $(@D)
	ln -sfn ../../../1.2 $@

# Release 1.4's sign-off holds both levels to release 1.3's DEFs in the
# same way.
signoff-1.4: build/releases/1.4/build/releases/1.3

build/releases/1.4/build/releases/1.3: | build/releases/1.4/Makefile layout-1.3
	mkdir -p $(@D)
	ln -sfn ../../../1.3 $@

# Final DEF and GDS of both levels of each release against the digests
# recorded before the main tree moved on
check-releases: $(addprefix layout-,$(RELEASES))
	awk -F, 'NR > 1 {print $$5 "  build/releases/" $$1 "/" $$4}' $(RELEASE_DIGESTS) | sha256sum --check --strict

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks of both levels, the top's start_reset sweep (the
# sign-off command takes at most twelve bench runs), the partition through
# global placement with its equivalence, and the early constraint checks of
# both levels: the top's on its synthesized netlist, which CI does not place.
CI_DIR = build/ci

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early
	@echo 'ci: 3 passed, 0 failed'

CI_CORES ?= 12

ci-function:
	signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/acq_top_function
	signoff run signoff/acq_channel.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_DIR)/acq_channel_function
	$(MAKE) check-start-reset

ci-layout: place-channel
	$(MAKE) floorplan-check equiv-channel-placed check-cells

ci-early: place-channel $(TOP_NETLIST)
	signoff run signoff/acq_channel.toml --early $(CHANNEL_DIR)/place/acq_channel.def --out $(CI_DIR)/acq_channel_early
	signoff run signoff/acq_top.toml --early $(TOP_NETLIST) --out $(CI_DIR)/acq_top_early

# ============================================================================
# Sign-off and hand-off
# ============================================================================

# Every level from its RTL to GDS, the sign-off command on each level
# (the partition first, since the top's levels check reads its run), the
# project's own checks and the cell-list check of every netlist, DEF and
# GDS that the build made. Every step runs; the target fails if any did.
# SIGNOFF_FLAGS=--release holds both levels to the release bars.
# The IR feed points of both levels follow the layout, so they are written
# again before the runs. The frozen checks of both levels compare them
# with release 1.4's, which is rebuilt first.
.PHONY: signoff handoff views-top
signoff: views-channel eco-top layout-1.4
	rm -f build/signoff.failed
	$(MAKE) ir-sources || touch build/signoff.failed
	signoff run signoff/acq_channel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch build/signoff.failed
	signoff run signoff/acq_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch build/signoff.failed
	$(MAKE) check-own || touch build/signoff.failed
	$(MAKE) check-cells || touch build/signoff.failed
	test ! -e build/signoff.failed

# ----------------------------------------------------------------------------
# Sign-off of a commit in a root of its own
# ----------------------------------------------------------------------------

# make signoff-whole COMMIT=REV runs the steps of make signoff, with
# SIGNOFF_FLAGS, in a detached worktree of REV under build/whole with an
# empty build folder, made afresh on every call. Edits to the main tree
# then cannot reach a running check, as the partition's RTL once reached a
# levels check. Both levels' report.json stay in the root's build/signoff.
# --record writes the root's runs/signoff.csv, which must be copied to the
# main tree and committed there.
WHOLE_DIR = build/whole

ifneq ($(filter whole-root signoff-whole,$(MAKECMDGOALS)),)
WHOLE_COMMIT := $(shell git rev-parse --verify --quiet --short '$(COMMIT)^{commit}')
$(if $(WHOLE_COMMIT),,$(error COMMIT='$(COMMIT)' is not a commit of this repository))
endif

WHOLE_ROOT = $(WHOLE_DIR)/$(WHOLE_COMMIT)

.PHONY: whole-root signoff-whole
whole-root:
	rm -rf $(WHOLE_ROOT)
	git worktree add --force --detach $(WHOLE_ROOT) $(WHOLE_COMMIT)
	mkdir $(WHOLE_ROOT)/build

signoff-whole: whole-root
	$(MAKE) -C $(WHOLE_ROOT) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# The folder of the layout that sign-off judges for a level: the top's
# views and the hand-off are taken from it
signed_layout = $(patsubst %/,%,$(dir $(shell $(PYTHON_EXE) -c 'import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' signoff/$(1).toml)))

TOP_SIGNED := $(call signed_layout,acq_top)

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output
$(TOP_DIR)/views/inputs.sha256: $(TOP_SIGNED)/inputs.sha256 $(CHANNEL_DIR)/views/inputs.sha256 \
                                flow/acq_top_views.tcl FORCE
	$(stage_digest)

$(TOP_DIR)/views/acq_top.lef: $(TOP_DIR)/views/inputs.sha256 $(TOP_SIGNED)/acq_top.odb $(CHANNEL_DIR)/views/acq_channel.lef
	$(call run_stage,acq_top,flow/acq_top_views.tcl,$(@D)/slow.log,FLOW_FROM=$(TOP_SIGNED)/acq_top.odb FLOW_CORNER=slow)
	$(call run_stage,acq_top,flow/acq_top_views.tcl,$(@D)/typ.log,FLOW_FROM=$(TOP_SIGNED)/acq_top.odb FLOW_CORNER=typ)
	$(call run_stage,acq_top,flow/acq_top_views.tcl,$(@D)/fast.log,FLOW_FROM=$(TOP_SIGNED)/acq_top.odb FLOW_CORNER=fast)

views-top: $(TOP_DIR)/views/acq_top.lef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_RUN     ?= $(shell date -u +%Y%m%d-%H%M%S)
HANDOFF_ORIGINS  = $(HANDOFF_DIR)/records/origins.txt
HANDOFF_CORNERS  = slow typ fast

# The kit's extraction rules are nominal only. The slow and fast SPEF
# scale the capacitance as sign-off's maximum and minimum RC corners do.
SPEF_CORNERS = slow=1.12 typ=1.00 fast=0.88

HANDOFF_SDC_acq_channel = constraints/acq_channel_func.sdc constraints/acq_channel_shift.sdc \
                          constraints/environment.sdc constraints/acq_channel_crossings.sdc
HANDOFF_SDC_acq_top     = constraints/acq_top_func.sdc constraints/acq_top_shift.sdc \
                          constraints/environment.sdc constraints/acq_top_crossings.sdc \
                          constraints/acq_top_scan_ports.sdc

# Sourced by the SDC of every mode, and installed with the sign-off command
SDC_HELPER = /opt/signoff/sdc.tcl

# Copies with their sources recorded: $(1) folder in the hand-off, $(2) files
define deliver
	mkdir -p $(HANDOFF_DIR)/$(1)
	for file in $(2); do \
	  cp $$file $(HANDOFF_DIR)/$(1)/ && echo "$(1)/$$(basename $$file) $$file" >> $(HANDOFF_ORIGINS) || exit 1; \
	done
endef

# Layout and views of each level: the signed-off layout and the views
# written from it, unless a later release names others
HANDOFF_LAYOUT_acq_channel ?= $(call signed_layout,acq_channel)
HANDOFF_LAYOUT_acq_top     ?= $(call signed_layout,acq_top)
HANDOFF_VIEWS_acq_channel  ?= build/acq_channel/views
HANDOFF_VIEWS_acq_top      ?= build/acq_top/views
HANDOFF_VIEW_TARGETS       ?= views-channel views-top

# One level: the signed-off layout and netlist, views, SPEF of each corner
# and constraints
define deliver_level
	$(call deliver,$(1),$(addprefix $(HANDOFF_LAYOUT_$(1))/$(1),.gds .def .v) \
	  $(HANDOFF_VIEWS_$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib))
	$(call deliver,$(1)/constraints,$(HANDOFF_SDC_$(1)))
	$(PYTHON_EXE) scripts/spef_corners.py $(addprefix --corner ,$(SPEF_CORNERS)) \
	  --output-dir $(HANDOFF_DIR)/$(1) $(HANDOFF_LAYOUT_$(1))/$(1).spef
	for corner in $(HANDOFF_CORNERS); do \
	  echo "$(1)/$(1)_$$corner.spef $(HANDOFF_LAYOUT_$(1))/$(1).spef" >> $(HANDOFF_ORIGINS); \
	done
	$(PYTHON_EXE) scripts/spare_cells_table.py $(HANDOFF_LAYOUT_$(1))/$(1).def \
	  --output $(HANDOFF_DIR)/$(1)/$(1)_spare_cells.csv
	echo "$(1)/$(1)_spare_cells.csv handoff:scripts/spare_cells_table.py" >> $(HANDOFF_ORIGINS)
endef

# Layouts and netlists that the cell-list check reads
HANDOFF_CHECKED = $(foreach level,acq_channel acq_top,$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.v .def .gds))

# The approved list is derived afresh from the kit and must equal the one
# that synthesis and the layout used; every netlist, DEF and GDS of the
# hand-off is then checked against it.
handoff: $(HANDOFF_VIEW_TARGETS) $(APPROVED_CELLS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/records
	$(call deliver_level,acq_channel)
	$(call deliver_level,acq_top)
	$(call deliver,checks,scripts/approved_cells.py scripts/check_cells.py)
	$(PYTHON_EXE) scripts/approved_cells.py --output-dir $(HANDOFF_DIR)/checks $(CORNER_LIBS) \
	  > $(HANDOFF_DIR)/records/approved_cells.log
	cmp $(HANDOFF_DIR)/checks/approved_cells.txt $(APPROVED_CELLS)
	$(PYTHON_EXE) scripts/check_cells.py --approved $(HANDOFF_DIR)/checks/approved_cells.txt $(CELL_MACROS) \
	  $(HANDOFF_CHECKED) | tee $(HANDOFF_DIR)/records/cell_check.log
	for file in approved_cells.txt dont_use.txt cell_verdicts.tsv; do \
	  echo "checks/$$file handoff:scripts/approved_cells.py" >> $(HANDOFF_ORIGINS); \
	done
	echo "records/cell_check.log handoff:scripts/check_cells.py" >> $(HANDOFF_ORIGINS)
	echo "records/approved_cells.log handoff:scripts/approved_cells.py" >> $(HANDOFF_ORIGINS)
	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --origins $(HANDOFF_ORIGINS) \
	  --run handoff-$(HANDOFF_RUN) --external $(SDC_HELPER) \
	  --note "cell list: checks/approved_cells.py derived the list from the kit's Liberty, and checks/check_cells.py passed on $(words $(HANDOFF_CHECKED)) files (every netlist, DEF and GDS here), see records/cell_check.log" \
	  --note "SPEF: each corner's file is the final run's extraction with its capacitance scaled by this hand-off ($(SPEF_CORNERS))"

.PHONY: help
help:
	@echo 'ci             the checks of continuous integration'
	@echo 'signoff        every level to GDS, the sign-off command and the project checks'
	@echo 'handoff        GDS, DEF, LEF, Liberty, netlists, SPEF, SDC and spare cell tables of both levels, checked and listed in build/handoff'
	@echo 'views-top      LEF and Liberty of the top at slow, typical and fast'
	@echo 'ir-sources     IR feed points of both levels at the chip TopMetal2 crossings'
	@echo 'lib            approved cell list and dont-use list in build/lib'
	@echo 'synth-channel  synthesis of acq_channel'
	@echo 'synth-top      synthesis of acq_top'
	@echo 'synth-beams    synthesis of acq_top at BEAMS 4, 6, 8, 10 and 12'
	@echo 'check-cells    cell-list check of netlists, DEF and GDS'
	@echo 'equiv-channel  equivalence of the synthesized acq_channel with its RTL'
	@echo 'equiv-channel-placed  equivalence of the placed, scan-stitched acq_channel'
	@echo 'equiv-channel-eco  equivalence of the acq_channel netlist after its ECO'
	@echo 'equiv-top      equivalence of the synthesized acq_top with its RTL'
	@echo 'signoff-whole COMMIT=REV  make signoff on a clean worktree of REV in build/whole/REV'
	@echo 'layout-1.0 to layout-1.4  the layouts of a release, rebuilt from its release commit'
	@echo 'signoff-1.0 to signoff-1.4  the sign-off of a release, in its own root'
	@echo 'check-releases            every release rebuilt and compared with its recorded digests'
