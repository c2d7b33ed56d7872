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

# The top's final stage reads the bump map of the release's grid stage
$(ECO_TOP)/grid/bumps.csv: $(BUILD)/$(TOP)/grid/grid.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/$(TOP)/grid/bumps.csv $@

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

$(ECO_FINAL_TOP).odb: $(ECO_TOP)/patch/patch.odb $(ECO_TOP)/grid/bumps.csv \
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
