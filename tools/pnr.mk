# Layout of both levels with laypnr: the top through placement, the partition to its GDS and views

PNR ?= laypnr
PNR_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_VT ?= R L SL

BUILD ?= build
PARTITION := rxcfg_sc
TOP := rxcfg

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
corner_libs = $(foreach vt,$(PNR_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIB_FILES_SLOW := $(call corner_libs,SS)
LIB_FILES_TYPICAL := $(call corner_libs,TT)
LIB_FILES_FAST := $(call corner_libs,FF)
LIB_FILES := $(LIB_FILES_SLOW)
MACRO_LIBS ?= $(BUILD)/lib/fakeram_256x64.lib $(BUILD)/lib/fakeram_32x46.lib

PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/synth/synth.v
TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/synth.v
PARTITION_SDC ?= $(SDC_DIR)/$(PARTITION)_func.sdc
TOP_SDC ?= $(SDC_DIR)/$(TOP)_func.sdc
OUTLINE_TCL := $(BUILD)/$(TOP)/outline/outline.tcl
ABSTRACT_DIR := $(BUILD)/$(PARTITION)/abstract
FINAL_SC := $(BUILD)/$(PARTITION)/final/$(PARTITION)
ROUTED_IMAGE := doc/images/$(PARTITION)_routed.png

export PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES OUTLINE_TCL LIB_FILES_SLOW LIB_FILES_TYPICAL LIB_FILES_FAST
export NUM_CORES := $(PNR_THREADS)
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*
export PARTITION_NAME := $(PARTITION)
export PARTITION_INSTANCE := u_sc
export PLACE_SITE := asap7sc7p5t
export MACRO_HALO_X := 1
export MACRO_HALO_Y := 1
export IO_PLACER_H := M4 M6
export IO_PLACER_V := M5
export SUPPLY_VOLTS := 0.63
export POWER_ACTIVITY := 0.2
export CLOCK_SLEW := 40
export PLACE_DENSITY := 0.65
export SC_CHAINS := 10
export AO_CHAINS := 8
export MACRO_POWER_W := fakeram_256x64 1.4e-3 fakeram_32x46 0.5e-3

# Release 1.2 runs its own stage scripts from FLOW_DIR where it has them,
# and the release's scripts elsewhere; its shared procedures lie in
# FLOW_DIR/common. The releases before it leave FLOW_DIR at flow. The 1.2 GHz
# grade searches FLOW_DIRS, its own folder ahead of release 1.2's.
FLOW_DIR ?= flow
FLOW_DIRS ?= $(FLOW_DIR)
stage_script = $(firstword $(foreach dir,$(FLOW_DIRS),$(wildcard $(dir)/$(1)/$(2).tcl)) flow/$(1)/$(2).tcl)
FLOW_LIBRARY := $(wildcard flow/common/*.tcl $(foreach dir,$(filter-out flow,$(FLOW_DIRS)),$(dir)/common/*.tcl))

# Content stamps of the stages
# Every stage reads the settings below, its level's constraints, its own
# script and the flow library. The thread count is left out.
LAYOUT_SETTINGS = $(foreach name,PLATFORM_DIR PNR_VT MACRO_LEFS \
  TAP_CELL_NAME DONT_USE_CELLS PARTITION_INSTANCE PLACE_SITE MACRO_HALO_X MACRO_HALO_Y IO_PLACER_H IO_PLACER_V \
  SUPPLY_VOLTS POWER_ACTIVITY CLOCK_SLEW PLACE_DENSITY SC_CHAINS AO_CHAINS MACRO_POWER_W CTS_ARGS ROUTE_ADJUSTMENT,$(name)=$($(name)))
$(PARTITION)_SDC_FILES = $($(PARTITION)_SDC) $(SC_SDC_FILES)
$(TOP)_SDC_FILES = $($(TOP)_SDC) $(TOP_SDC_FILES)

# stage_stamp LEVEL, STAGE[, MORE FILES]
stage_stamp = $(call stamp,$(1).$(2),$(call stage_script,$(1),$(2)) $(FLOW_LIBRARY) $($(1)_SDC_FILES) $(3), \
  $(LAYOUT_SETTINGS) sdc=$($(1)_SDC) libs=$($(1)_LIBS) ir=$($(1)_IR_LIMIT_PCT) \
  corners=$(if $(filter $(2),$($(1)_CORNER_STAGES)),$($(1)_CORNERS)) eco=$(ECO_EDITS))

# One stage of one level: $(call pnr_stage,LEVEL,STAGE,PREVIOUS[,SDC])
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	RESULTS_DIR=$(BUILD)/$(1) DESIGN_NAME=$(1) NETLIST=$($(1)_NETLIST) SDC_FILE=$(or $(4),$($(1)_SDC)) \
	  ADDITIONAL_LEFS="$($(1)_LEFS)" ADDITIONAL_LIBS="$($(1)_LIBS)" $(if $(3),LOAD_STAGE=$(3)) \
	  PARTITION_NETLIST=$(PARTITION_NETLIST) ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_CORNER=ss \
	  IR_LIMIT_PCT=$($(1)_IR_LIMIT_PCT) CORNERS="$(if $(filter $(2),$($(1)_CORNER_STAGES)),$($(1)_CORNERS))" $(STAGE_ENV) \
	  $(PNR) -exit $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@grep -h '^Result' $(BUILD)/$(1)/$(2)/$(2).log || true
endef

# Drop limits of each level's grid, from the locked limits
$(PARTITION)_IR_LIMIT_PCT = 0.5
$(TOP)_IR_LIMIT_PCT = 1.9

# The partition is timed and repaired at both corners from placement on
$(PARTITION)_CORNERS = slow fast
$(PARTITION)_CORNER_STAGES = place clock route eco final

$(PARTITION)_NETLIST = $(PARTITION_NETLIST)
$(PARTITION)_SDC = $(firstword $(foreach dir,$(FLOW_DIRS),$(wildcard $(dir)/$(PARTITION)/modes.sdc)) flow/$(PARTITION)/modes.sdc)
$(PARTITION)_LEFS = $(MACRO_LEFS)
$(PARTITION)_LIBS = $(MACRO_LIBS)
$(TOP)_NETLIST = $(TOP_NETLIST)
$(TOP)_SDC = $(TOP_SDC)
$(TOP)_LEFS = $(MACRO_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef
$(TOP)_LIBS = $(MACRO_LIBS) $(ABSTRACT_DIR)/$(PARTITION)_ss.lib

.PHONY: outline floorplan-sc scan-sc grid-sc place-sc abstract-sc
.PHONY: floorplan-top scan-top grid-top place-top layout-check layout-check-bad cts-sc cts-top route-sc eco-sc final-sc views-sc image-sc

outline: $(OUTLINE_TCL)
floorplan-sc: $(BUILD)/$(PARTITION)/floorplan/floorplan.odb
scan-sc: $(BUILD)/$(PARTITION)/scan/scan.odb
grid-sc: $(BUILD)/$(PARTITION)/grid/grid.odb
place-sc: $(BUILD)/$(PARTITION)/place/place.odb
abstract-sc: $(ABSTRACT_DIR)/$(PARTITION).lef views-sc
floorplan-top: $(BUILD)/$(TOP)/floorplan/floorplan.odb
scan-top: $(BUILD)/$(TOP)/scan/scan.odb
grid-top: $(BUILD)/$(TOP)/grid/grid.odb
place-top: $(BUILD)/$(TOP)/place/place.odb

$(OUTLINE_TCL): $$(call stamp,$(TOP).outline,flow/$(TOP)/outline.tcl flow/common/procs.tcl \
    flow/common/floorplan.tcl flow/common/grid.tcl,$$(LAYOUT_SETTINGS))
	@mkdir -p $(dir $@)
	RESULTS_DIR=$(BUILD)/$(TOP) DESIGN_NAME=$(TOP) ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  $(PNR) -exit flow/$(TOP)/outline.tcl > $(dir $@)/outline.log 2>&1 \
	  || { tail -30 $(dir $@)/outline.log; exit 1; }
	@cat $(basename $@).rpt

$(BUILD)/$(PARTITION)/floorplan/floorplan.odb: $(OUTLINE_TCL) $(PARTITION_NETLIST) $$(call stage_stamp,$(PARTITION),floorplan)
	$(call pnr_stage,$(PARTITION),floorplan,)

$(BUILD)/$(PARTITION)/scan/scan.odb: $(BUILD)/$(PARTITION)/floorplan/floorplan.odb $$(call stage_stamp,$(PARTITION),scan)
	$(call pnr_stage,$(PARTITION),scan,floorplan)

$(BUILD)/$(PARTITION)/grid/grid.odb: $(BUILD)/$(PARTITION)/scan/scan.odb $$(call stage_stamp,$(PARTITION),grid)
	$(call pnr_stage,$(PARTITION),grid,scan)

$(BUILD)/$(PARTITION)/place/place.odb: $(BUILD)/$(PARTITION)/grid/grid.odb $$(call stage_stamp,$(PARTITION),place)
	$(call pnr_stage,$(PARTITION),place,grid)

# The timing view is read without the ports' driving cells, which the model
# would otherwise count into every arc
$(ABSTRACT_DIR)/$(PARTITION).sdc: $$(call stamp,$(PARTITION).views_sdc,$(PARTITION_SDC))
	@mkdir -p $(dir $@)
	printf 'set rxcfg_views_without_drivers 1\nsource %s\n' $(PARTITION_SDC) > $@

cts-sc: $(BUILD)/$(PARTITION)/clock/clock.odb
route-sc: $(BUILD)/$(PARTITION)/route/route.odb
eco-sc: $(BUILD)/$(PARTITION)/eco/eco.odb
final-sc: $(FINAL_SC).odb $(FINAL_SC).gds
views-sc: $(foreach corner,ss tt ff,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
image-sc: $(ROUTED_IMAGE)
cts-top: $(BUILD)/$(TOP)/clock/clock.odb

$(BUILD)/$(PARTITION)/clock/clock.odb: $(BUILD)/$(PARTITION)/place/place.odb $$(call stage_stamp,$(PARTITION),clock)
	$(call pnr_stage,$(PARTITION),clock,place)

# The router's own bound on the partition tree's skew, its reserve for
# routing included (laypnr's clock_tree_synthesis -max_skew, in ps)
export CTS_ARGS ?= -max_skew 20

# Global-route capacity kept back on every layer for the detailed router
export ROUTE_ADJUSTMENT ?= 0.25

$(BUILD)/$(PARTITION)/route/route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(BUILD)/$(PARTITION)/route/route.odb: $(BUILD)/$(PARTITION)/clock/clock.odb $$(call stage_stamp,$(PARTITION),route)
	$(call pnr_stage,$(PARTITION),route,clock)

$(BUILD)/$(PARTITION)/eco/eco.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ECO_EDITS=$(ECO_EDITS)
$(BUILD)/$(PARTITION)/eco/eco.odb: $(BUILD)/$(PARTITION)/route/route.odb $$(call stage_stamp,$(PARTITION),eco,$(ECO_EDITS))
	$(call pnr_stage,$(PARTITION),eco,route)

$(FINAL_SC).odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(FINAL_SC).odb: $(BUILD)/$(PARTITION)/eco/eco.odb $$(call stage_stamp,$(PARTITION),final)
	$(call pnr_stage,$(PARTITION),final,eco)

$(FINAL_SC).def $(FINAL_SC).v $(FINAL_SC).spef: $(FINAL_SC).odb ;

# GDS: KLayout streams the DEF over the cells' layouts with the platform's
# layer map; the memories have no layout and stay empty
GDS_CELLS := $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_SC).gds: $(FINAL_SC).def $$(call stamp,$(PARTITION).gds,flow/common/stream.py,$(PLATFORM_DIR) $(PNR_VT))
	klayout -zz -r flow/common/stream.py -rd design=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd allow_empty='fakeram.*' > $(basename $@).gds.log 2>&1 \
	  || { tail -20 $(basename $@).gds.log; rm -f $@; exit 1; }
	@tail -1 $(basename $@).gds.log

# Views for the top, each timing model in a session of its own corner
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast

$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(FINAL_SC).odb $(ABSTRACT_DIR)/$(PARTITION).sdc $$(call stage_stamp,$(PARTITION),views)
	@mkdir -p $(ABSTRACT_DIR)
	RESULTS_DIR=$(BUILD)/$(PARTITION) DESIGN_NAME=$(PARTITION) SDC_FILE=$(ABSTRACT_DIR)/$(PARTITION).sdc \
	  ADDITIONAL_LEFS="$(MACRO_LEFS)" ADDITIONAL_LIBS="$(MACRO_LIBS)" LOAD_STAGE=final \
	  ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_CORNER=$* CORNERS=$(VIEW_CORNER_$*) CLOCK_TREE_BUILT=1 \
	  $(PNR) -exit $(call stage_script,$(PARTITION),views) > $(ABSTRACT_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(ABSTRACT_DIR)/views_$*.log; exit 1; }

$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/$(PARTITION)_ss.lib ;

$(BUILD)/$(TOP)/clock/clock.odb: $(BUILD)/$(TOP)/place/place.odb $$(call stage_stamp,$(TOP),clock,flow/$(TOP)/partition.tcl)
	$(call pnr_stage,$(TOP),clock,place)

$(BUILD)/$(TOP)/floorplan/floorplan.odb: $(OUTLINE_TCL) $(TOP_NETLIST) $(ABSTRACT_DIR)/$(PARTITION).lef \
    $$(call stage_stamp,$(TOP),floorplan)
	$(call pnr_stage,$(TOP),floorplan,)

$(BUILD)/$(TOP)/scan/scan.odb: $(BUILD)/$(TOP)/floorplan/floorplan.odb $$(call stage_stamp,$(TOP),scan)
	$(call pnr_stage,$(TOP),scan,floorplan)

$(BUILD)/$(TOP)/grid/grid.odb: $(BUILD)/$(TOP)/scan/scan.odb $$(call stage_stamp,$(TOP),grid)
	$(call pnr_stage,$(TOP),grid,scan)

$(BUILD)/$(TOP)/place/place.odb: $(BUILD)/$(TOP)/grid/grid.odb $$(call stage_stamp,$(TOP),place,flow/$(TOP)/partition.tcl)
	$(call pnr_stage,$(TOP),place,grid)

# Each stage writes its DEF beside its database
$(BUILD)/$(PARTITION)/%.def: $(BUILD)/$(PARTITION)/%.odb ;
$(BUILD)/$(TOP)/%.def: $(BUILD)/$(TOP)/%.odb ;

# Pictures, drawn by openroad from the saved DEF
.PHONY: images
images: $(foreach level,$(PARTITION) $(TOP),$(foreach stage,floorplan grid place,$(BUILD)/$(level)/$(stage)/$(stage).png))

define draw_image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(2) IMAGE_PNG=$(abspath $(3)) IMAGE_WIDTH=1600 \
	  IMAGE_POWER=$(if $(findstring grid,$(3)),true,false) ADDITIONAL_LEFS="$($(1)_LEFS)" \
	  timeout 600 openroad -gui -no_init flow/common/image.tcl > $(3:.png=.image.log) 2>&1 </dev/null
endef

$(BUILD)/$(PARTITION)/%.png: $(BUILD)/$(PARTITION)/%.def flow/common/image.tcl
	$(call draw_image,$(PARTITION),$<,$@)

$(BUILD)/$(TOP)/%.png: $(BUILD)/$(TOP)/%.def flow/common/image.tcl
	$(call draw_image,$(TOP),$<,$@)

# The routed partition with its signal wires, small enough for the documents
$(ROUTED_IMAGE): $(FINAL_SC).def flow/common/routed_image.tcl
	@mkdir -p $(dir $@) $(BUILD)/$(PARTITION)/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $(BUILD)/$(PARTITION)/images/routed.png) IMAGE_WIDTH=900 \
	  ADDITIONAL_LEFS="$(MACRO_LEFS)" timeout 600 openroad -gui -no_init flow/common/routed_image.tcl \
	  > $(BUILD)/$(PARTITION)/images/routed.log 2>&1 </dev/null
	convert $(BUILD)/$(PARTITION)/images/routed.png -resize 720x -colors 64 PNG8:$@

# Placed levels held to the floorplan and scan targets
CHECK_LEFS = --lef $(TECH_LEF) --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
  $(foreach lef,$(MACRO_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef,--lef $(lef))

layout-check: $(BUILD)/$(PARTITION)/place/place.def $(BUILD)/$(TOP)/place/place.def
	python3 scripts/check_floorplan.py $(BUILD)/$(PARTITION)/place/place.def --level $(PARTITION) $(CHECK_LEFS)
	python3 scripts/check_floorplan.py $(BUILD)/$(TOP)/place/place.def --level $(TOP) $(CHECK_LEFS) \
	  --outline $(basename $(OUTLINE_TCL)).rpt

# The check must fail on a layout with a memory turned upside down and a
# grant pin moved to the east edge
layout-check-bad: $(BUILD)/$(PARTITION)/place/place.def
	@mkdir -p $(BUILD)/layout-check
	sed -e '0,/fakeram_256x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) [A-Z]* ;/s//fakeram_256x64 + FIXED ( \1 \2 ) S ;/' \
	  -e '/- grant_data\[0\] + NET/,/PLACED/s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 9999999 \1 )/' \
	  $< > $(BUILD)/layout-check/bad.def
	! python3 scripts/check_floorplan.py $(BUILD)/layout-check/bad.def --level $(PARTITION) $(CHECK_LEFS)
