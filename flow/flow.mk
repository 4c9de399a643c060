# ============================================================================
# flow.mk : floorplan, grid, placement and views of both levels
# ============================================================================

FLOW_THREADS    ?= 4
OPENROAD        ?= openroad
CHANNEL_NETLIST ?= build/acq_channel/synth/acq_channel.v
TOP_NETLIST     ?= build/acq_top/synth/acq_top.v

CHANNEL_DIR := build/acq_channel
TOP_DIR     := build/acq_top

FLOW_COMMON  := flow/settings.tcl flow/open_design.tcl flow/read_constraints.tcl flow/supplies.tcl
FLOOR_COMMON := flow/scan_swap.tcl flow/tracks.tcl flow/pins.tcl
PLACE_COMMON := flow/place.tcl flow/scan_stitch.tcl flow/report_placement.tcl

CHANNEL_CONSTRAINTS := constraints/environment.sdc constraints/acq_channel_func.sdc \
                       constraints/acq_channel_crossings.sdc
TOP_CONSTRAINTS     := constraints/environment.sdc constraints/acq_top_func.sdc \
                       constraints/acq_top_crossings.sdc constraints/acq_top_scan_ports.sdc

# ============================================================================
# Stages
# ============================================================================

# A stage is redone only when the content of its inputs changes: its digest
# file is rewritten only then, and the stage's database depends on it.
define stage_digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One run of the place-and-route tool: $(1) level, $(2) script, $(3) log,
# $(4) more variables
define run_stage
	mkdir -p $(dir $(3))
	FLOW_LEVEL=$(1) $(4) $(or $(PNR),$(error PNR names the place-and-route tool in tools/tools.mk)) \
	  -no_splash -threads $(FLOW_THREADS) -log $(3) -exit $(2)
endef

# Grid and placement after a level's floorplan: $(1) level
define grid_and_place
build/$(1)/grid/inputs.sha256: build/$(1)/floorplan/inputs.sha256 flow/$(1)_grid.tcl FORCE
	$$(stage_digest)

build/$(1)/grid/$(1).odb: build/$(1)/grid/inputs.sha256 build/$(1)/floorplan/$(1).odb
	$$(call run_stage,$(1),flow/$(1)_grid.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/floorplan/$(1).odb)

build/$(1)/place/inputs.sha256: build/$(1)/grid/inputs.sha256 $(PLACE_COMMON) FORCE
	$$(stage_digest)

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.sha256 build/$(1)/grid/$(1).odb
	$$(call run_stage,$(1),flow/place.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/grid/$(1).odb)
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Partition
# ============================================================================

$(CHANNEL_DIR)/floorplan/inputs.sha256: $(CHANNEL_NETLIST) $(CHANNEL_CONSTRAINTS) $(FLOW_COMMON) \
                                        $(FLOOR_COMMON) flow/acq_channel_floorplan.tcl FORCE
	$(stage_digest)

$(CHANNEL_DIR)/floorplan/acq_channel.odb: $(CHANNEL_DIR)/floorplan/inputs.sha256
	$(call run_stage,acq_channel,flow/acq_channel_floorplan.tcl,$(@D)/stage.log,FLOW_NETLIST=$(CHANNEL_NETLIST))

$(eval $(call grid_and_place,acq_channel))

# Views for the top, one corner a session
$(CHANNEL_DIR)/views/inputs.sha256: $(CHANNEL_DIR)/place/inputs.sha256 flow/acq_channel_views.tcl FORCE
	$(stage_digest)

$(CHANNEL_DIR)/views/acq_channel.lef: $(CHANNEL_DIR)/views/inputs.sha256 $(CHANNEL_DIR)/place/acq_channel.odb
	$(call run_stage,acq_channel,flow/acq_channel_views.tcl,$(@D)/slow.log,FLOW_FROM=$(CHANNEL_DIR)/place/acq_channel.odb FLOW_CORNER=slow)
	$(call run_stage,acq_channel,flow/acq_channel_views.tcl,$(@D)/typ.log,FLOW_FROM=$(CHANNEL_DIR)/place/acq_channel.odb FLOW_CORNER=typ)
	$(call run_stage,acq_channel,flow/acq_channel_views.tcl,$(@D)/fast.log,FLOW_FROM=$(CHANNEL_DIR)/place/acq_channel.odb FLOW_CORNER=fast)

# ============================================================================
# Top
# ============================================================================

$(TOP_DIR)/floorplan/inputs.sha256: $(TOP_NETLIST) $(TOP_CONSTRAINTS) $(FLOW_COMMON) $(FLOOR_COMMON) \
                                    flow/acq_top_floorplan.tcl $(CHANNEL_DIR)/views/inputs.sha256 FORCE
	$(stage_digest)

$(TOP_DIR)/floorplan/acq_top.odb: $(TOP_DIR)/floorplan/inputs.sha256 $(CHANNEL_DIR)/views/acq_channel.lef
	$(call run_stage,acq_top,flow/acq_top_floorplan.tcl,$(@D)/stage.log,FLOW_NETLIST=$(TOP_NETLIST))

$(eval $(call grid_and_place,acq_top))

# ============================================================================
# Targets
# ============================================================================

.PHONY: place-channel views-channel place-top floorplan-check floorplan-check-top
.PHONY: early-channel early-top picture-channel picture-top

place-channel: $(CHANNEL_DIR)/place/acq_channel.odb

views-channel: $(CHANNEL_DIR)/views/acq_channel.lef

place-top: $(TOP_DIR)/place/acq_top.odb

# Floorplan and scan targets of a placed level
floorplan-check: $(CHANNEL_DIR)/place/acq_channel.odb
	$(call run_stage,acq_channel,scripts/check_floorplan.tcl,$(CHANNEL_DIR)/check/stage.log,FLOW_FROM=$<)

floorplan-check-top: $(TOP_DIR)/place/acq_top.odb
	$(call run_stage,acq_top,scripts/check_floorplan.tcl,$(TOP_DIR)/check/stage.log,FLOW_FROM=$<)

# Constraints of each placed level, on the DEF that its placement wrote
early-channel: $(CHANNEL_DIR)/place/acq_channel.odb
	signoff run signoff/acq_channel.toml --early $(<D)/acq_channel.def

early-top: $(TOP_DIR)/place/acq_top.odb
	signoff run signoff/acq_top.toml --early $(<D)/acq_top.def

# Layout pictures by the open tools, from the placed DEF
define picture
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_DEF=$(<D)/$(1).def FLOW_IMAGE=$(<D)/$(1).png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl
endef

picture-channel: $(CHANNEL_DIR)/place/acq_channel.odb
	$(call picture,acq_channel)

picture-top: $(TOP_DIR)/place/acq_top.odb
	$(call picture,acq_top)
