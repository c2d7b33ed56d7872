# Layout of the top after placement with laypnr: tree, routing, fill, final
# database and the GDS merged with the partition's. Included after pnr.mk.

FINAL_TOP := $(BUILD)/$(TOP)/final/$(TOP)
PARTITION_GDS ?= $(FINAL_SC).gds

# The partition's timing views are read one a corner by the top's own
# scripts, so the level's libraries are the memories' alone
$(TOP)_LIBS = $(MACRO_LIBS)
$(TOP)_SDC = $(firstword $(foreach dir,$(FLOW_DIRS),$(wildcard $(dir)/$(TOP)/modes.sdc)) flow/$(TOP)/modes.sdc)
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
TOP_ECO_REPAIR ?= tools/top_eco_repair.tcl
TOP_ECO_REPAIR_FILES ?= $(TOP_ECO_REPAIR)

$(BUILD)/$(TOP)/eco/eco.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ECO_EDITS=$(ECO_EDITS) ECO_REPAIR_TCL=$(TOP_ECO_REPAIR)
$(BUILD)/$(TOP)/eco/eco.odb: $(BUILD)/$(TOP)/route/route.odb \
    $$(call stage_stamp,$(TOP),eco,flow/$(TOP)/partition.tcl $(TOP_ECO_REPAIR_FILES) $(ECO_EDITS))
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

# The check must name both clocks of a chain that crosses from clk_cfg to
# clk_core. The first u_bridge.u_cfg flop (chain 10) and the first
# u_ingress.tail flop, which is gated in release 1.2, trade their SI and QN
# nets. Both chains still run from end to end, so the two clock faults must
# be the only ones.
.PHONY: layout-check-clocks-bad
layout-check-clocks-bad: $(BUILD)/$(TOP)/place/place.def
	@mkdir -p $(BUILD)/layout-check
	awk '/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
		components && $$1 == "-" && $$3 ~ /^SDFH/ && cfg == "" && index($$2, "u_bridge.u_cfg.") == 1 { cfg = $$2 } \
		components && $$1 == "-" && $$3 ~ /^SDFH/ && core == "" && index($$2, "u_ingress.tail") == 1 { core = $$2 } \
		/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
		nets { for (i = 2; i < NF; i++) if ($$(i + 1) == "SI" || $$(i + 1) == "QN") { \
			if ($$i == cfg) { $$i = core; swapped++ } else if ($$i == core) { $$i = cfg; swapped++ } } } \
		{ print } \
		END { print "swapped " cfg " and " core > "/dev/stderr"; exit swapped != 4 }' $< > $(BUILD)/layout-check/bad_clocks.def
	! python3 scripts/check_floorplan.py $(BUILD)/layout-check/bad_clocks.def --level $(TOP) $(CHECK_LEFS) \
	  > $(BUILD)/layout-check/bad_clocks.txt
	@grep -v '^note' $(BUILD)/layout-check/bad_clocks.txt
	grep -q '^FAIL: chain 10 mixes clocks clk_cfg ([0-9]* flops) and clk_core (1 flop)$$' $(BUILD)/layout-check/bad_clocks.txt
	grep -q '^FAIL: chain 1[1-7] mixes clocks clk_cfg (1 flop) and clk_core ([0-9]* flops)$$' $(BUILD)/layout-check/bad_clocks.txt
	grep -q '^rxcfg: FAIL (2 faults)$$' $(BUILD)/layout-check/bad_clocks.txt
	@echo "layout-check-clocks-bad: the mixed chains failed as expected"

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
