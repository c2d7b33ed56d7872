# ECO 1 on the released layouts of both levels, with gatesyn and laypnr:
# synthesis of the patched RTL, the changed cones, the patch on each routed
# database, the final outputs, the partition's views and the GDS. Included
# after pnr_top.mk, so the release's settings and rules are known.

ECO_DIR := $(BUILD)/$(ECO)
ECO_SC := $(ECO_DIR)/$(PARTITION)
ECO_TOP := $(ECO_DIR)/$(TOP)
ECO_ABSTRACT_DIR := $(ECO_SC)/abstract
ECO_FINAL_SC := $(ECO_SC)/final/$(PARTITION)
ECO_FINAL_TOP := $(ECO_TOP)/final/$(TOP)

ECO_SC_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SC_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth eco-cones eco-sc eco-views-sc eco-top eco-gds eco
eco-synth: $(ECO_SC)/synth/synth.v $(ECO_TOP)/synth/synth.v
eco-cones: $(ECO_SC)/cones/edits.tcl $(ECO_TOP)/cones/edits.tcl
eco-sc: $(ECO_FINAL_SC).odb $(ECO_FINAL_SC).gds
eco-views-sc: $(foreach corner,ss tt ff,$(ECO_ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
eco-top: $(ECO_FINAL_TOP).odb
eco-gds: $(ECO_FINAL_SC).gds $(ECO_FINAL_TOP).gds
eco: eco-sc eco-views-sc eco-top eco-gds

# Synthesis of the patched RTL, as the release's
$(ECO_SC)/synth/synth.v: $(MACRO_LIBS) $(ECO_SRC)/applied \
    $$(call stamp,$(ECO).$(PARTITION).synth,tools/synth.tcl $(ECO_SC_RTL) $(SC_SDC_FILES),$$(SYNTH_SETTINGS))
	$(call synthesize,$(PARTITION),constraints/$(PARTITION)_func.sdc,$(ECO_SC_RTL),,$(ECO_SC)/synth)

$(ECO_TOP)/synth/synth.v: $(MACRO_LIBS) $(ECO_SRC)/applied \
    $$(call stamp,$(ECO).$(TOP).synth,tools/synth.tcl $(ECO_TOP_RTL) $(TOP_SDC_FILES),$$(SYNTH_SETTINGS))
	$(call synthesize,$(TOP),constraints/$(TOP)_func.sdc,$(ECO_TOP_RTL),$(PARTITION),$(ECO_TOP)/synth)

# Changed cones, against the release's netlist of the same level
ECO_CONE_LEFS = $(SC_LEF) $(MACRO_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef

# eco_cones LEVEL
define eco_cones
	@mkdir -p $(dir $@)
	$(PYTHON) flow/eco/eco_cones.py --release $(BUILD)/$(1)/synth/synth.v --patched $(ECO_DIR)/$(1)/synth/synth.v \
	  $(foreach lef,$(ECO_CONE_LEFS),--lef $(lef)) --expect eco/$(1).registers \
	  --out $@ --report $(dir $@)report.txt
endef

$(ECO_SC)/cones/edits.tcl: $(BUILD)/$(PARTITION)/synth/synth.v $(ECO_SC)/synth/synth.v \
    $$(call stamp,$(ECO).$(PARTITION).cones,flow/eco/eco_cones.py eco/$(PARTITION).registers,)
	$(call eco_cones,$(PARTITION))

$(ECO_TOP)/cones/edits.tcl: $(BUILD)/$(TOP)/synth/synth.v $(ECO_TOP)/synth/synth.v $(ABSTRACT_DIR)/$(PARTITION).lef \
    $$(call stamp,$(ECO).$(TOP).cones,flow/eco/eco_cones.py eco/$(TOP).registers,)
	$(call eco_cones,$(TOP))

# The released database of each level, as the ECO's start stage
$(ECO_DIR)/%/release/release.odb: $(BUILD)/%/final/final.odb
	@mkdir -p $(dir $@)
	ln -sfn "$$(realpath $<)" $@

# The top's final stage reads the bump map of the release's grid stage, and
# the partition's load that the partition's grid stage estimated, which the
# ECO's few cells leave as it was
$(ECO_TOP)/grid/bumps.csv: $(BUILD)/$(TOP)/grid/grid.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/$(TOP)/grid/bumps.csv $@

$(ECO_SC)/grid/power.tcl: $(BUILD)/$(PARTITION)/grid/grid.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/$(PARTITION)/grid/power.tcl $@

# One step of one level: $(call eco_stage,LEVEL,SCRIPT,LOAD STAGE,FOLDER)
define eco_stage
	@mkdir -p $(ECO_DIR)/$(1)/$(4)
	RESULTS_DIR=$(ECO_DIR)/$(1) DESIGN_NAME=$(1) SDC_FILE=$($(1)_SDC) \
	  ADDITIONAL_LEFS="$($(1)_LEFS)" ADDITIONAL_LIBS="$($(1)_LIBS)" LOAD_STAGE=$(3) \
	  ABSTRACT_DIR=$(ECO_ABSTRACT_DIR) ABSTRACT_CORNER=ss CLOCK_TREE_BUILT=1 \
	  IR_LIMIT_PCT=$($(1)_IR_LIMIT_PCT) CORNERS="$($(1)_CORNERS)" \
	  ECO_CONES_TCL=$(ECO_DIR)/$(1)/cones/edits.tcl \
	  $(PNR) -exit $(2) > $(ECO_DIR)/$(1)/$(4)/$(4).log 2>&1 \
	  || { tail -30 $(ECO_DIR)/$(1)/$(4)/$(4).log; exit 1; }
	@grep -h '^Result' $(ECO_DIR)/$(1)/$(4)/$(4).log || true
endef

ECO_FLOW_LIBRARY := $(FLOW_LIBRARY) flow/eco/eco_edit.tcl

# The partition: patch, final outputs, views and GDS
$(ECO_SC)/patch/patch.odb: $(ECO_SC)/release/release.odb $(ECO_SC)/cones/edits.tcl \
    $$(call stamp,$(ECO).$(PARTITION).patch,flow/$(PARTITION)/eco1.tcl $(ECO_FLOW_LIBRARY) $($(PARTITION)_SDC_FILES),$$(LAYOUT_SETTINGS))
	$(call eco_stage,$(PARTITION),flow/$(PARTITION)/eco1.tcl,release,patch)

$(ECO_FINAL_SC).odb: $(ECO_SC)/patch/patch.odb $$(call stamp,$(ECO).$(PARTITION).final,flow/$(PARTITION)/final.tcl $(FLOW_LIBRARY),)
	$(call eco_stage,$(PARTITION),flow/$(PARTITION)/final.tcl,patch,final)

$(ECO_FINAL_SC).def $(ECO_FINAL_SC).v $(ECO_FINAL_SC).spef: $(ECO_FINAL_SC).odb ;

$(ECO_FINAL_SC).gds: $(ECO_FINAL_SC).def $$(call stamp,$(ECO).$(PARTITION).gds,flow/common/stream.py,$(PLATFORM_DIR) $(PNR_VT))
	klayout -zz -r flow/common/stream.py -rd design=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd allow_empty='fakeram.*' > $(basename $@).gds.log 2>&1 \
	  || { tail -20 $(basename $@).gds.log; rm -f $@; exit 1; }
	@tail -1 $(basename $@).gds.log

# Views for the top's ECO, each corner in a session of its own, from the
# release's constraints for views
$(ECO_ABSTRACT_DIR)/$(PARTITION)_%.lib: $(ECO_FINAL_SC).odb $(ABSTRACT_DIR)/$(PARTITION).sdc \
    $$(call stamp,$(ECO).$(PARTITION).views,flow/$(PARTITION)/views.tcl $(FLOW_LIBRARY),)
	@mkdir -p $(ECO_ABSTRACT_DIR)
	RESULTS_DIR=$(ECO_SC) DESIGN_NAME=$(PARTITION) SDC_FILE=$(ABSTRACT_DIR)/$(PARTITION).sdc \
	  ADDITIONAL_LEFS="$(MACRO_LEFS)" ADDITIONAL_LIBS="$(MACRO_LIBS)" LOAD_STAGE=final \
	  ABSTRACT_DIR=$(ECO_ABSTRACT_DIR) ABSTRACT_CORNER=$* CORNERS=$(VIEW_CORNER_$*) CLOCK_TREE_BUILT=1 \
	  $(PNR) -exit flow/$(PARTITION)/views.tcl > $(ECO_ABSTRACT_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(ECO_ABSTRACT_DIR)/views_$*.log; exit 1; }

$(ECO_ABSTRACT_DIR)/$(PARTITION).lef: $(ECO_ABSTRACT_DIR)/$(PARTITION)_ss.lib ;

# The top: patch against the partition's new views, final outputs and GDS
ECO_TOP_VIEWS := $(foreach corner,ss ff,$(ECO_ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)

$(ECO_TOP)/patch/patch.odb: $(ECO_TOP)/release/release.odb $(ECO_TOP)/cones/edits.tcl $(ECO_TOP_VIEWS) \
    $$(call stamp,$(ECO).$(TOP).patch,flow/$(TOP)/eco1.tcl flow/$(TOP)/partition.tcl $(ECO_FLOW_LIBRARY) $($(TOP)_SDC_FILES),$$(LAYOUT_SETTINGS))
	$(call eco_stage,$(TOP),flow/$(TOP)/eco1.tcl,release,patch)

$(ECO_FINAL_TOP).odb: $(ECO_TOP)/patch/patch.odb $(ECO_TOP)/grid/bumps.csv $(ECO_SC)/grid/power.tcl \
    $$(call stamp,$(ECO).$(TOP).final,flow/$(TOP)/final.tcl flow/$(TOP)/partition.tcl flow/$(TOP)/supply.tcl $(FLOW_LIBRARY),)
	$(call eco_stage,$(TOP),flow/$(TOP)/final.tcl,patch,final)

$(ECO_FINAL_TOP).def $(ECO_FINAL_TOP).v $(ECO_FINAL_TOP).spef: $(ECO_FINAL_TOP).odb ;

$(ECO_FINAL_TOP).gds: $(ECO_FINAL_TOP).def $(ECO_FINAL_SC).gds $(ECO_ABSTRACT_DIR)/$(PARTITION).lef \
    $$(call stamp,$(ECO).$(TOP).gds,flow/common/stream.py,$(PLATFORM_DIR) $(PNR_VT))
	klayout -zz -r flow/common/stream.py -rd design=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ECO_ABSTRACT_DIR)/$(PARTITION).lef" \
	  -rd cells="$(GDS_CELLS) $(ECO_FINAL_SC).gds" -rd allow_empty='fakeram.*' > $(basename $@).gds.log 2>&1 \
	  || { tail -20 $(basename $@).gds.log; rm -f $@; exit 1; }
	@tail -1 $(basename $@).gds.log

# Equivalence of each level's ECO netlist with the patched RTL, by the
# release's rule with the patched sources and their synthesis as hints
.PHONY: eco-equiv eco-equiv-sc eco-equiv-top
eco-equiv: eco-equiv-sc eco-equiv-top

eco-equiv-sc: $(PARTITION)_RTL = $(ECO_SC_RTL)
eco-equiv-sc: $(PARTITION)_SYNTH_DIR = $(ECO_SC)/synth
eco-equiv-sc: $(ECO_SRC)/applied
	$(call final_equivalence,$(PARTITION),$(ECO_FINAL_SC).v,$(ECO)_equiv,0)

eco-equiv-top: $(TOP)_RTL = $(ECO_TOP_RTL)
eco-equiv-top: $(TOP)_SYNTH_DIR = $(ECO_TOP)/synth
eco-equiv-top: $(ECO_SRC)/applied
	$(call final_equivalence,$(TOP),$(ECO_FINAL_TOP).v,$(ECO)_equiv,0)

# Hand-off views of release 1.1, written from the ECO's layouts by the
# release's scripts and read back by the release's check
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_WORK := $(ECO_TOP)/handoff
ECO_HANDOFF_TOP_LIBS := $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/lib/$(TOP)_%.lib)
ECO_HANDOFF_SC_LIBS := $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/lib/$(PARTITION)_%.lib)
ECO_HANDOFF_TOP_SPEF := $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/spef/$(TOP)_%.spef)
ECO_HANDOFF_SC_SPEF := $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/spef/$(PARTITION)_%.spef)
ECO_HANDOFF_TOP_SDC := $(HANDOFF_TOP_MODES:%=$(ECO_HANDOFF_DIR)/sdc/$(TOP)_%.sdc)
ECO_HANDOFF_SC_SDC := $(HANDOFF_SC_MODES:%=$(ECO_HANDOFF_DIR)/sdc/$(PARTITION)_%.sdc)
ECO_HANDOFF_VIEWS := $(ECO_HANDOFF_DIR)/gds/$(TOP).gds \
	$(ECO_HANDOFF_DIR)/lef/$(TOP).lef $(ECO_HANDOFF_DIR)/lef/$(PARTITION).lef \
	$(ECO_HANDOFF_TOP_LIBS) $(ECO_HANDOFF_SC_LIBS) \
	$(ECO_HANDOFF_DIR)/verilog/$(TOP).v $(ECO_HANDOFF_DIR)/verilog/$(PARTITION).v \
	$(ECO_HANDOFF_TOP_SPEF) $(ECO_HANDOFF_SC_SPEF) \
	$(ECO_HANDOFF_DIR)/upf/$(TOP).upf \
	$(ECO_HANDOFF_TOP_SDC) $(ECO_HANDOFF_SC_SDC)

.PHONY: eco-handoff eco-handoff-check
eco-handoff: $(ECO_HANDOFF_VIEWS)
	@cd $(ECO_HANDOFF_DIR) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

eco-handoff-check: $(ECO_HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --folder $(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/gds/$(TOP).gds: $(ECO_FINAL_TOP).gds
	$(copy_view)
$(ECO_HANDOFF_DIR)/lef/$(PARTITION).lef: $(ECO_ABSTRACT_DIR)/$(PARTITION).lef
	$(copy_view)
$(ECO_HANDOFF_SC_LIBS): $(ECO_HANDOFF_DIR)/lib/%: $(ECO_ABSTRACT_DIR)/%
	$(copy_view)
$(ECO_HANDOFF_DIR)/verilog/$(TOP).v: $(ECO_FINAL_TOP).v
	$(copy_view)
$(ECO_HANDOFF_DIR)/verilog/$(PARTITION).v: $(ECO_FINAL_SC).v
	$(copy_view)
$(ECO_HANDOFF_DIR)/upf/$(TOP).upf: upf/$(TOP).upf
	$(copy_view)
$(ECO_HANDOFF_TOP_SPEF): $(ECO_FINAL_TOP).spef
	$(copy_view)
$(ECO_HANDOFF_SC_SPEF): $(ECO_FINAL_SC).spef
	$(copy_view)

$(ECO_HANDOFF_TOP_LIBS): $(ECO_HANDOFF_DIR)/lib/$(TOP)_%.lib: $(ECO_FINAL_TOP).odb $(ECO_FINAL_TOP).spef \
    $(ECO_ABSTRACT_DIR)/$(PARTITION)_%.lib $(HANDOFF_WORK)/$(TOP)_views.sdc $(TOP_SDC_FILES) \
    flow/handoff/views.tcl flow/$(TOP)/partition.tcl $(FLOW_LIBRARY)
	@mkdir -p $(dir $@) $(ECO_HANDOFF_DIR)/lef $(ECO_HANDOFF_WORK)
	RESULTS_DIR=$(ECO_TOP) DESIGN_NAME=$(TOP) LOAD_STAGE=final CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(HANDOFF_WORK)/$(TOP)_views.sdc ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$($(TOP)_LEFS)" \
	  CORNERS=$(VIEW_CORNER_$*) PARTITION_VIEWS=1 ABSTRACT_DIR=$(ECO_ABSTRACT_DIR) \
	  VIEW_DIR=$(dir $@) VIEW_CORNER=$* VIEW_SPEF=$(ECO_FINAL_TOP).spef \
	  $(if $(filter ss,$*),VIEW_LEF=$(ECO_HANDOFF_DIR)/lef/$(TOP).lef) \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/views.tcl > $(ECO_HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -30 $(ECO_HANDOFF_WORK)/views_$*.log; exit 1; }

$(ECO_HANDOFF_DIR)/lef/$(TOP).lef: $(ECO_HANDOFF_DIR)/lib/$(TOP)_ss.lib ;

$(ECO_HANDOFF_TOP_SDC): $(ECO_HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(ECO_FINAL_TOP).odb constraints/$(TOP)_%.sdc $(TOP_SDC_FILES) \
    $(ECO_TOP_VIEWS) flow/handoff/mode.tcl $(FLOW_LIBRARY)
	@mkdir -p $(dir $@) $(ECO_HANDOFF_WORK)
	RESULTS_DIR=$(ECO_TOP) DESIGN_NAME=$(TOP) LOAD_STAGE=final CLOCK_TREE_BUILT=1 \
	  SDC_FILE=constraints/$(TOP)_$*.sdc ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$($(TOP)_LEFS)" \
	  CORNERS="$($(TOP)_CORNERS)" PARTITION_VIEWS=1 ABSTRACT_DIR=$(ECO_ABSTRACT_DIR) MODE_SDC=$@ \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/mode.tcl > $(ECO_HANDOFF_WORK)/$(TOP)_$*.log 2>&1 \
	  || { tail -30 $(ECO_HANDOFF_WORK)/$(TOP)_$*.log; exit 1; }

$(ECO_HANDOFF_SC_SDC): $(ECO_HANDOFF_DIR)/sdc/$(PARTITION)_%.sdc: $(ECO_FINAL_SC).odb constraints/$(PARTITION)_%.sdc \
    $(SC_SDC_FILES) flow/handoff/mode.tcl $(FLOW_LIBRARY)
	@mkdir -p $(dir $@) $(ECO_HANDOFF_WORK)
	RESULTS_DIR=$(ECO_SC) DESIGN_NAME=$(PARTITION) LOAD_STAGE=final CLOCK_TREE_BUILT=1 \
	  SDC_FILE=constraints/$(PARTITION)_$*.sdc ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  CORNERS="$($(PARTITION)_CORNERS)" MODE_SDC=$@ \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/mode.tcl > $(ECO_HANDOFF_WORK)/$(PARTITION)_$*.log 2>&1 \
	  || { tail -30 $(ECO_HANDOFF_WORK)/$(PARTITION)_$*.log; exit 1; }

# The clamp check on the ECO's top netlist
.PHONY: eco-clamp-check
eco-clamp-check: $(ECO_FINAL_TOP).v upf/$(TOP).upf $(ECO_ABSTRACT_DIR)/$(PARTITION).lef
	$(PYTHON) scripts/check_clamps.py --upf upf/$(TOP).upf \
	  $(foreach lef,$(SC_LEF) $(MACRO_LEFS) $(ECO_ABSTRACT_DIR)/$(PARTITION).lef,--lef $(lef)) \
	  $(foreach lib,$(LIB_FILES_SLOW),--lib $(lib)) $<
