# Layout of the top after placement with laypnr: tree, routing, fill, final
# database and the GDS merged with the partition's. Included after pnr.mk.

FINAL_TOP := $(BUILD)/$(TOP)/final/$(TOP)
PARTITION_GDS ?= $(FINAL_SC).gds

# The partition's timing views are read one a corner by the top's own
# scripts, so the level's libraries are the memories' alone
$(TOP)_LIBS = $(MACRO_LIBS)
$(TOP)_SDC = flow/$(TOP)/modes.sdc
$(TOP)_CORNERS = slow fast
$(TOP)_CORNER_STAGES = place clock route eco final
TOP_VIEWS := $(foreach corner,ss ff,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)

.PHONY: route-top eco-top final-top gds-top
route-top: $(BUILD)/$(TOP)/route/route.odb
eco-top: $(BUILD)/$(TOP)/eco/eco.odb
final-top: $(FINAL_TOP).odb
gds-top: $(FINAL_TOP).gds

$(BUILD)/$(TOP)/place/place.odb: $(TOP_VIEWS)

$(BUILD)/$(TOP)/clock/clock.odb: $(TOP_VIEWS)

$(BUILD)/$(TOP)/route/route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(BUILD)/$(TOP)/route/route.odb: $(BUILD)/$(TOP)/clock/clock.odb $$(call stage_stamp,$(TOP),route,flow/$(TOP)/partition.tcl)
	$(call pnr_stage,$(TOP),route,clock)

# The ECO's repair uses laypnr's own commands, so it is a hook of this folder
TOP_ECO_REPAIR := tools/top_eco_repair.tcl

$(BUILD)/$(TOP)/eco/eco.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ECO_EDITS=$(ECO_EDITS) ECO_REPAIR_TCL=$(TOP_ECO_REPAIR)
$(BUILD)/$(TOP)/eco/eco.odb: $(BUILD)/$(TOP)/route/route.odb \
    $$(call stage_stamp,$(TOP),eco,flow/$(TOP)/partition.tcl $(TOP_ECO_REPAIR) $(ECO_EDITS))
	$(call pnr_stage,$(TOP),eco,route)

$(FINAL_TOP).odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(FINAL_TOP).odb: $(BUILD)/$(TOP)/eco/eco.odb $$(call stage_stamp,$(TOP),final,flow/$(TOP)/partition.tcl)
	$(call pnr_stage,$(TOP),final,eco)

$(FINAL_TOP).def $(FINAL_TOP).v $(FINAL_TOP).spef: $(FINAL_TOP).odb ;

# The top's GDS: its own cells and wires, with the partition's GDS read in
# for the partition's cell, which the LEF view alone leaves empty
$(FINAL_TOP).gds: $(FINAL_TOP).def $(PARTITION_GDS) $$(call stamp,$(TOP).gds,flow/common/stream.py,$(PLATFORM_DIR) $(PNR_VT))
	klayout -zz -r flow/common/stream.py -rd design=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef" \
	  -rd cells="$(GDS_CELLS) $(PARTITION_GDS)" -rd allow_empty='fakeram.*' > $(basename $@).gds.log 2>&1 \
	  || { tail -20 $(basename $@).gds.log; rm -f $@; exit 1; }
	@tail -1 $(basename $@).gds.log

# The top's check must fail on a layout with a lane 0 memory moved into
# the east strip and a grant pin moved to the east edge
.PHONY: layout-check-top-bad
layout-check-top-bad: $(BUILD)/$(TOP)/place/place.def
	@mkdir -p $(BUILD)/layout-check
	sed -e '/u_lane0[^ ]*u_desc[^ ]* fakeram_256x64 + FIXED/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 250000 \1 )/' \
	  -e '/- grant_data\[0\] + NET/,/PLACED/s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 9999999 \1 )/' \
	  $< > $(BUILD)/layout-check/bad_top.def
	! python3 scripts/check_floorplan.py $(BUILD)/layout-check/bad_top.def --level $(TOP) $(CHECK_LEFS)

# The placed and the routed top, small enough for the documents
TOP_IMAGES := doc/images/$(TOP)_placed.png doc/images/$(TOP)_routed.png
.PHONY: image-top
image-top: $(TOP_IMAGES)

doc/images/$(TOP)_placed.png: $(BUILD)/$(TOP)/place/place.png
	@mkdir -p $(dir $@)
	convert $< -resize 900x -colors 64 PNG8:$@

doc/images/$(TOP)_routed.png: $(FINAL_TOP).def flow/common/routed_image.tcl
	@mkdir -p $(dir $@) $(BUILD)/$(TOP)/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $(BUILD)/$(TOP)/images/routed.png) IMAGE_WIDTH=1200 \
	  ADDITIONAL_LEFS="$($(TOP)_LEFS)" timeout 600 openroad -gui -no_init flow/common/routed_image.tcl \
	  > $(BUILD)/$(TOP)/images/routed.log 2>&1 </dev/null
	convert $(BUILD)/$(TOP)/images/routed.png -resize 900x -colors 64 PNG8:$@
