# ============================================================================
# flow.mk : floorplan to final layout and views of both levels
# ============================================================================

FLOW_THREADS    ?= 4
OPENROAD        ?= openroad
CHANNEL_NETLIST ?= build/acq_channel/synth/acq_channel.v
TOP_NETLIST     ?= build/acq_top/synth/acq_top.v

CHANNEL_DIR := build/acq_channel
TOP_DIR     := build/acq_top

FLOW_COMMON  := flow/settings.tcl flow/open_design.tcl flow/read_constraints.tcl flow/supplies.tcl
FLOOR_COMMON := flow/scan_swap.tcl flow/tracks.tcl flow/pins.tcl
PLACE_COMMON := flow/place.tcl flow/scan_stitch.tcl flow/report_placement.tcl flow/acq_top_place.tcl \
                flow/clock_gates.tcl flow/scan_enable.tcl flow/report_power.tcl flow/spare_cells.tcl
CTS_COMMON   := flow/cts.tcl flow/clock_taps.tcl flow/report_timing.tcl flow/hold_margins.tcl
ROUTE_COMMON := flow/route.tcl flow/report_timing.tcl flow/report_power.tcl
FINAL_COMMON := flow/final.tcl flow/report_timing.tcl flow/merge_gds.py flow/picture.tcl
ECO_COMMON   := flow/eco.tcl flow/report_timing.tcl flow/hold_margins.tcl flow/merge_gds.py flow/picture.tcl

# Workload activity that the placement and route stages report power on,
# from the simulation in tools/tools.mk and flattened for the netlists' names
ACTIVITY_SAIF  ?= build/activity/workload.saif
ACTIVITY_TABLE := build/activity/workload.tsv

# Detailed routing runs on more threads, always the same number
ROUTE_THREADS ?= 8

# Microns a pixel of the final layout pictures, about 1000 pixels across
PICTURE_RESOLUTION_acq_channel := 1.12
PICTURE_RESOLUTION_acq_top      := 4.6

# Layouts that the GDS of each level is merged from
LAYER_MAP       := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KIT_LAYOUTS     := --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
                   --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   --gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
LAYOUTS_acq_channel := $(KIT_LAYOUTS)
LAYOUTS_acq_top     := $(KIT_LAYOUTS) --lef build/acq_channel/views/acq_channel.lef \
                       --gds build/acq_channel/eco/acq_channel.gds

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
# $(4) more variables, $(5) threads if not the default
define run_stage
	mkdir -p $(dir $(3))
	FLOW_LEVEL=$(1) $(4) $(or $(PNR),$(error PNR names the place-and-route tool in tools/tools.mk)) \
	  -no_splash -threads $(or $(5),$(FLOW_THREADS)) -log $(3) -exit $(2)
endef

# GDS and picture of a stage's DEF: $(1) level, $(2) stage folder
define gds_and_picture
	$(PYTHON_EXE) flow/merge_gds.py --def $(2)/$(1).def --output $(2)/$(1).gds --top $(1) \
	  --map $(LAYER_MAP) $(LAYOUTS_$(1))
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_DEF=$(2)/$(1).def FLOW_IMAGE=$(2)/$(1).png \
	  FLOW_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) $(OPENROAD) -no_splash -exit flow/picture.tcl
endef

# Grid and placement after a level's floorplan: $(1) level
define grid_and_place
build/$(1)/grid/inputs.sha256: build/$(1)/floorplan/inputs.sha256 flow/$(1)_grid.tcl FORCE
	$$(stage_digest)

build/$(1)/grid/$(1).odb: build/$(1)/grid/inputs.sha256 build/$(1)/floorplan/$(1).odb
	$$(call run_stage,$(1),flow/$(1)_grid.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/floorplan/$(1).odb)

build/$(1)/place/inputs.sha256: build/$(1)/grid/inputs.sha256 $(PLACE_COMMON) $(ACTIVITY_SAIF) $(ACTIVITY_TABLE) FORCE
	$$(stage_digest)

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.sha256 build/$(1)/grid/$(1).odb
	$$(call run_stage,$(1),flow/place.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/grid/$(1).odb)
endef

# Clock trees, routing, the final layout and its ECO after a level's
# placement: $(1) level
define tree_and_route
build/$(1)/cts/inputs.sha256: build/$(1)/place/inputs.sha256 $(CTS_COMMON) FORCE
	$$(stage_digest)

build/$(1)/cts/$(1).odb: build/$(1)/cts/inputs.sha256 build/$(1)/place/$(1).odb
	$$(call run_stage,$(1),flow/cts.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/place/$(1).odb FLOW_CORNERS="slow fast")

build/$(1)/route/inputs.sha256: build/$(1)/cts/inputs.sha256 $(ROUTE_COMMON) FORCE
	$$(stage_digest)

build/$(1)/route/$(1).odb: build/$(1)/route/inputs.sha256 build/$(1)/cts/$(1).odb
	$$(call run_stage,$(1),flow/route.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/cts/$(1).odb FLOW_CORNERS="slow fast",$(ROUTE_THREADS))

build/$(1)/final/inputs.sha256: build/$(1)/route/inputs.sha256 $(FINAL_COMMON) FORCE
	$$(stage_digest)

build/$(1)/final/$(1).odb: build/$(1)/final/inputs.sha256 build/$(1)/route/$(1).odb
	$$(call run_stage,$(1),flow/final.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/route/$(1).odb FLOW_CORNERS="slow fast")
	$$(call gds_and_picture,$(1),$$(@D))

build/$(1)/eco/inputs.sha256: build/$(1)/final/inputs.sha256 $(ECO_COMMON) FORCE
	$$(stage_digest)

build/$(1)/eco/$(1).odb: build/$(1)/eco/inputs.sha256 build/$(1)/final/$(1).odb
	$$(call run_stage,$(1),flow/eco.tcl,$$(@D)/stage.log,FLOW_FROM=build/$(1)/final/$(1).odb FLOW_CORNERS="slow fast",$(ROUTE_THREADS))
	$$(call gds_and_picture,$(1),$$(@D))
endef

.PHONY: FORCE
FORCE:

$(ACTIVITY_TABLE): $(ACTIVITY_SAIF) scripts/activity_table.py
	$(PYTHON_EXE) scripts/activity_table.py --scope acq_top_tb/dut --output $@ $<

# ============================================================================
# Partition
# ============================================================================

$(CHANNEL_DIR)/floorplan/inputs.sha256: $(CHANNEL_NETLIST) $(CHANNEL_CONSTRAINTS) $(FLOW_COMMON) \
                                        $(FLOOR_COMMON) flow/acq_channel_floorplan.tcl FORCE
	$(stage_digest)

$(CHANNEL_DIR)/floorplan/acq_channel.odb: $(CHANNEL_DIR)/floorplan/inputs.sha256
	$(call run_stage,acq_channel,flow/acq_channel_floorplan.tcl,$(@D)/stage.log,FLOW_NETLIST=$(CHANNEL_NETLIST))

$(eval $(call grid_and_place,acq_channel))

$(eval $(call tree_and_route,acq_channel))

# Views for the top from the layout after the ECO stage, one corner a session
$(CHANNEL_DIR)/views/inputs.sha256: $(CHANNEL_DIR)/eco/inputs.sha256 flow/acq_channel_views.tcl FORCE
	$(stage_digest)

$(CHANNEL_DIR)/views/acq_channel.lef: $(CHANNEL_DIR)/views/inputs.sha256 $(CHANNEL_DIR)/eco/acq_channel.odb
	$(call run_stage,acq_channel,flow/acq_channel_views.tcl,$(@D)/slow.log,FLOW_FROM=$(CHANNEL_DIR)/eco/acq_channel.odb FLOW_CORNER=slow)
	$(call run_stage,acq_channel,flow/acq_channel_views.tcl,$(@D)/typ.log,FLOW_FROM=$(CHANNEL_DIR)/eco/acq_channel.odb FLOW_CORNER=typ)
	$(call run_stage,acq_channel,flow/acq_channel_views.tcl,$(@D)/fast.log,FLOW_FROM=$(CHANNEL_DIR)/eco/acq_channel.odb FLOW_CORNER=fast)

# ============================================================================
# Top
# ============================================================================

$(TOP_DIR)/floorplan/inputs.sha256: $(TOP_NETLIST) $(TOP_CONSTRAINTS) $(FLOW_COMMON) $(FLOOR_COMMON) \
                                    flow/acq_top_floorplan.tcl $(CHANNEL_DIR)/views/inputs.sha256 FORCE
	$(stage_digest)

$(TOP_DIR)/floorplan/acq_top.odb: $(TOP_DIR)/floorplan/inputs.sha256 $(CHANNEL_DIR)/views/acq_channel.lef
	$(call run_stage,acq_top,flow/acq_top_floorplan.tcl,$(@D)/stage.log,FLOW_NETLIST=$(TOP_NETLIST))

$(eval $(call grid_and_place,acq_top))

$(eval $(call tree_and_route,acq_top))

# The top's own steps inside the shared stages
$(TOP_DIR)/cts/inputs.sha256: flow/acq_top_cts.tcl flow/acq_top_trunk.tcl
$(TOP_DIR)/route/inputs.sha256: flow/acq_top_antennas.tcl

# The top's power counts each partition at its own figure of the same stage
$(TOP_DIR)/place/inputs.sha256: $(CHANNEL_DIR)/place/power.txt
$(TOP_DIR)/route/inputs.sha256: $(CHANNEL_DIR)/route/power.txt
$(CHANNEL_DIR)/place/power.txt: $(CHANNEL_DIR)/place/acq_channel.odb
$(CHANNEL_DIR)/route/power.txt: $(CHANNEL_DIR)/route/acq_channel.odb

# ============================================================================
# Targets
# ============================================================================

.PHONY: place-channel cts-channel route-channel final-channel views-channel signoff-channel
.PHONY: place-top cts-top route-top final-top signoff-top floorplan-check floorplan-check-top
.PHONY: early-channel early-top picture-channel picture-top eco-channel eco-top

place-channel: $(CHANNEL_DIR)/place/acq_channel.odb

cts-channel: $(CHANNEL_DIR)/cts/acq_channel.odb

route-channel: $(CHANNEL_DIR)/route/acq_channel.odb

final-channel: $(CHANNEL_DIR)/final/acq_channel.odb

views-channel: $(CHANNEL_DIR)/views/acq_channel.lef

eco-channel: $(CHANNEL_DIR)/eco/acq_channel.odb

# Whole sign-off of the partition; one such run at a time on this machine
SIGNOFF_CORES ?= 8

signoff-channel: $(CHANNEL_DIR)/views/acq_channel.lef
	signoff run signoff/acq_channel.toml -j $(SIGNOFF_CORES)

place-top: $(TOP_DIR)/place/acq_top.odb

cts-top: $(TOP_DIR)/cts/acq_top.odb

route-top: $(TOP_DIR)/route/acq_top.odb

final-top: $(TOP_DIR)/final/acq_top.odb

eco-top: $(TOP_DIR)/eco/acq_top.odb

# Whole sign-off of the top; its levels check needs the partition's own run
signoff-top: $(TOP_DIR)/eco/acq_top.odb
	signoff run signoff/acq_top.toml -j $(SIGNOFF_CORES)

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

# Module pictures of the routed layouts: each cell coloured by its module
CHANNEL_MODULE_DEF     = build/acq_channel/eco/acq_channel.def
CHANNEL_MODULE_PICTURE = build/acq_channel/eco/acq_channel_modules.png
TOP_MODULE_DEF         = build/acq_top/eco/acq_top.def
TOP_MODULE_PICTURE     = build/acq_top/eco/acq_top_modules.png

# The pictures read the DEF as it stands and never start the flow, so a
# missing DEF fails in the script
.PHONY: picture-modules-channel picture-modules-top picture-trunk-top

picture-modules-channel:
	$(PYTHON_EXE) scripts/module_picture.py --def $(CHANNEL_MODULE_DEF) \
	  --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --output $(CHANNEL_MODULE_PICTURE)

picture-modules-top:
	$(PYTHON_EXE) scripts/module_picture.py --def $(TOP_MODULE_DEF) \
	  --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --lef $(CHANNEL_VIEW_LEF_FILE) \
	  --output $(TOP_MODULE_PICTURE)

# The top's cells by module with the routed wires of its clock trunk
TOP_TRUNK_PICTURE = build/acq_top/eco/acq_top_trunk.png
TRUNK_NETS        = clock_trunk_*,clock_tap_*,clock_gate_tap_*,clock_column_tap_*,clock_column_gate_tap_*,clock_partition_*

picture-trunk-top:
	$(PYTHON_EXE) scripts/module_picture.py --def $(TOP_MODULE_DEF) \
	  --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --lef $(CHANNEL_VIEW_LEF_FILE) \
	  --wires "clock trunk=$(TRUNK_NETS)" --output $(TOP_TRUNK_PICTURE)
