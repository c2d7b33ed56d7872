# ECO 2 (release 1.3), metal only, on release 1.2's routed databases with
# laypnr: the spare map's connections, the trim of nets that lost pins, the
# route of the changed nets with every other net held, the splice, the final
# outputs, the partition's views and the GDS. Included after lp.mk.

ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SC := $(ECO2_DIR)/$(PARTITION)
ECO2_TOP := $(ECO2_DIR)/$(TOP)
ECO2_ABSTRACT_DIR := $(ECO2_SC)/abstract
ECO2_FINAL_SC := $(ECO2_SC)/final/$(PARTITION)
ECO2_FINAL_TOP := $(ECO2_TOP)/final/$(TOP)
ECO2_FLOW := flow/eco2/edit.tcl flow/eco2/patch.tcl flow/eco2/route.tcl flow/eco2/load.tcl scripts/eco_wiring.py
ECO2_VIEWS := $(foreach corner,ss tt ff,$(ECO2_ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)

$(PARTITION)_ECO2_LEFS = $(MACRO_LEFS)
$(PARTITION)_ECO2_LIBS = $(MACRO_LIBS)
$(TOP)_ECO2_LEFS = $(MACRO_LEFS) $(ECO2_ABSTRACT_DIR)/$(PARTITION).lef
$(TOP)_ECO2_LIBS = $(MACRO_LIBS) $(ECO2_ABSTRACT_DIR)/$(PARTITION)_ss.lib

.PHONY: eco2-sc eco2-views-sc eco2-top eco2
eco2-sc: $(ECO2_FINAL_SC).odb $(ECO2_FINAL_SC).gds
eco2-views-sc: $(ECO2_VIEWS)
eco2-top: $(ECO2_FINAL_TOP).odb $(ECO2_FINAL_TOP).gds
eco2: eco2-sc eco2-views-sc eco2-top

# Release 1.2's routed database of each level as the start
$(ECO2_DIR)/%/release/release.odb: $(LP_BUILD)/%/final/final.odb
	@mkdir -p $(dir $@)
	ln -sfn "$$(realpath $<)" $@

# One laypnr step: $(call eco2_stage,LEVEL,SCRIPT,LOAD STAGE,FOLDER,MORE SETTINGS)
define eco2_stage
	@mkdir -p $(ECO2_DIR)/$(1)/$(4)
	RESULTS_DIR=$(ECO2_DIR)/$(1) DESIGN_NAME=$(1) SDC_FILE=$($(1)_SDC) \
	  ADDITIONAL_LEFS="$($(1)_ECO2_LEFS)" ADDITIONAL_LIBS="$($(1)_ECO2_LIBS)" $(if $(3),LOAD_STAGE=$(3)) \
	  ABSTRACT_DIR=$(ECO2_ABSTRACT_DIR) ABSTRACT_CORNER=ss CLOCK_TREE_BUILT=1 \
	  IR_LIMIT_PCT=$($(1)_IR_LIMIT_PCT) CORNERS="$($(1)_CORNERS)" $(5) \
	  $(PNR) -exit $(2) > $(ECO2_DIR)/$(1)/$(4)/$(4).log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/$(1)/$(4)/$(4).log; exit 1; }
	@grep -h '^Result' $(ECO2_DIR)/$(1)/$(4)/$(4).log || true
endef

# eco2_level LEVEL: the steps from the map to the final database
define eco2_level
$(ECO2_DIR)/$(1)/patch/edit.def: $(ECO2_DIR)/$(1)/release/release.odb $(if $(filter $(1),$(TOP)),$(ECO2_VIEWS)) \
    $$$$(call stamp,$(ECO2).$(1).patch,flow/eco2/$(1).tcl $(ECO2_FLOW) $(FLOW_LIBRARY) $$($(1)_SDC_FILES),$$$$(LAYOUT_SETTINGS))
	$$(call eco2_stage,$(1),flow/eco2/patch.tcl,release,patch,ECO2_MAP=flow/eco2/$(1).tcl)

$(ECO2_DIR)/$(1)/trim/trimmed.def: $(ECO2_DIR)/$(1)/patch/edit.def
	@mkdir -p $$(dir $$@)
	$(PYTHON) scripts/eco_wiring.py trim $$< $(ECO2_DIR)/$(1)/patch/changes.txt --out $$@ --report $$(dir $$@)trim.txt

$(ECO2_DIR)/$(1)/route/first.def: $(ECO2_DIR)/$(1)/trim/trimmed.def
	$$(call eco2_stage,$(1),flow/eco2/route.tcl,,route,ECO2_TRIMMED_DEF=$$< ECO2_CHANGES=$(ECO2_DIR)/$(1)/patch/changes.txt \
	  ECO2_ROUTED_DEF=$$@ ECO2_CHECK=$(ECO2_DIR)/$(1)/route/first_check.rpt ECO2_DIR=$(ECO2_DIR)/$(1)/route)

# A second route in which the held nets beside the first one's violations,
# where they have wire on M1 to M4 only, may move too
$(ECO2_DIR)/$(1)/route/changes.txt: $(ECO2_DIR)/$(1)/route/first.def
	$(PYTHON) scripts/eco_wiring.py free $(ECO2_DIR)/$(1)/trim/trimmed.def $(ECO2_DIR)/$(1)/patch/changes.txt \
	  $(ECO2_DIR)/$(1)/route/first_check.rpt --out $$@

$(ECO2_DIR)/$(1)/route/second.def: $(ECO2_DIR)/$(1)/route/changes.txt
	$$(call eco2_stage,$(1),flow/eco2/route.tcl,,route2,ECO2_TRIMMED_DEF=$(ECO2_DIR)/$(1)/trim/trimmed.def ECO2_CHANGES=$$< \
	  ECO2_ROUTED_DEF=$$@ ECO2_CHECK=$(ECO2_DIR)/$(1)/route/second_check.rpt ECO2_DIR=$(ECO2_DIR)/$(1)/route)

# And a third, the same again beside the second one's violations
$(ECO2_DIR)/$(1)/route/changes3.txt: $(ECO2_DIR)/$(1)/route/second.def
	$(PYTHON) scripts/eco_wiring.py free $(ECO2_DIR)/$(1)/trim/trimmed.def $(ECO2_DIR)/$(1)/route/changes.txt \
	  $(ECO2_DIR)/$(1)/route/second_check.rpt --out $$@

$(ECO2_DIR)/$(1)/route/routed.def: $(ECO2_DIR)/$(1)/route/changes3.txt
	$$(call eco2_stage,$(1),flow/eco2/route.tcl,,route3,ECO2_TRIMMED_DEF=$(ECO2_DIR)/$(1)/trim/trimmed.def ECO2_CHANGES=$$< \
	  ECO2_ROUTED_DEF=$$@ ECO2_CHECK=$(ECO2_DIR)/$(1)/route/check.rpt ECO2_DIR=$(ECO2_DIR)/$(1)/route)

$(ECO2_DIR)/$(1)/splice/eco.def: $(ECO2_DIR)/$(1)/route/routed.def
	@mkdir -p $$(dir $$@)
	$(PYTHON) scripts/eco_wiring.py splice $(ECO2_DIR)/$(1)/trim/trimmed.def $$< $(ECO2_DIR)/$(1)/route/changes3.txt \
	  --kept $(ECO2_DIR)/$(1)/route/kept.txt --out $$@ --report $$(dir $$@)splice.txt

$(ECO2_DIR)/$(1)/splice/splice.odb: $(ECO2_DIR)/$(1)/splice/eco.def
	$$(call eco2_stage,$(1),flow/eco2/load.tcl,,splice,ECO2_DEF=$$<)

$(ECO2_DIR)/$(1)/final/$(1).odb: $(ECO2_DIR)/$(1)/splice/splice.odb $(if $(filter $(1),$(TOP)),$(ECO2_TOP)/grid/bumps.csv $(ECO2_SC)/grid/power.tcl)
	$$(call eco2_stage,$(1),flow/$(1)/final.tcl,splice,final)

$(ECO2_DIR)/$(1)/final/$(1).def $(ECO2_DIR)/$(1)/final/$(1).v $(ECO2_DIR)/$(1)/final/$(1).spef: $(ECO2_DIR)/$(1)/final/$(1).odb ;
endef

$(eval $(call eco2_level,$(PARTITION)))
$(eval $(call eco2_level,$(TOP)))

# The top's grid analysis reads release 1.2's bump map and partition load
$(ECO2_TOP)/grid/bumps.csv: $(LP_BUILD)/$(TOP)/grid/bumps.csv
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO2_SC)/grid/power.tcl: $(LP_BUILD)/$(PARTITION)/grid/power.tcl
	@mkdir -p $(dir $@)
	cp $< $@

# GDS of each level, the top's with the partition's
$(ECO2_FINAL_SC).gds: $(ECO2_FINAL_SC).def
	klayout -zz -r flow/common/stream.py -rd design=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd allow_empty='fakeram.*' > $(basename $@).gds.log 2>&1 \
	  || { tail -20 $(basename $@).gds.log; rm -f $@; exit 1; }
	@tail -1 $(basename $@).gds.log

$(ECO2_FINAL_TOP).gds: $(ECO2_FINAL_TOP).def $(ECO2_FINAL_SC).gds $(ECO2_ABSTRACT_DIR)/$(PARTITION).lef
	klayout -zz -r flow/common/stream.py -rd design=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ECO2_ABSTRACT_DIR)/$(PARTITION).lef" \
	  -rd cells="$(GDS_CELLS) $(ECO2_FINAL_SC).gds" -rd allow_empty='fakeram.*' > $(basename $@).gds.log 2>&1 \
	  || { tail -20 $(basename $@).gds.log; rm -f $@; exit 1; }
	@tail -1 $(basename $@).gds.log

# Views of the ECO's partition for the top, each corner in a session of its own
$(ECO2_ABSTRACT_DIR)/$(PARTITION)_%.lib: $(ECO2_FINAL_SC).odb $(ABSTRACT_DIR)/$(PARTITION).sdc
	@mkdir -p $(ECO2_ABSTRACT_DIR)
	RESULTS_DIR=$(ECO2_SC) DESIGN_NAME=$(PARTITION) SDC_FILE=$(ABSTRACT_DIR)/$(PARTITION).sdc \
	  ADDITIONAL_LEFS="$(MACRO_LEFS)" ADDITIONAL_LIBS="$(MACRO_LIBS)" LOAD_STAGE=final \
	  ABSTRACT_DIR=$(ECO2_ABSTRACT_DIR) ABSTRACT_CORNER=$* CORNERS=$(VIEW_CORNER_$*) CLOCK_TREE_BUILT=1 \
	  $(PNR) -exit flow/$(PARTITION)/views.tcl > $(ECO2_ABSTRACT_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(ECO2_ABSTRACT_DIR)/views_$*.log; exit 1; }

$(ECO2_ABSTRACT_DIR)/$(PARTITION).lef: $(ECO2_ABSTRACT_DIR)/$(PARTITION)_ss.lib ;

# Synthesis of the patched RTL with release 1.2's settings, the reference of
# equivalence, and any other rule of the release on ECO 2's files, such as
# make eco2-equiv-final
ECO2_SC_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(SC_RTL))
ECO2_TOP_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))
ECO2_MAKE = $(LP_MAKE) BUILD=$(ECO2_DIR) SC_RTL="$(ECO2_SC_RTL)" TOP_RTL="$(ECO2_TOP_RTL)"

.PHONY: eco2-synth eco2-equiv-final
eco2-synth: $(ECO2_SRC)/applied
	$(ECO2_MAKE) synth

eco2-equiv-final: $(ECO2_SRC)/applied
	$(ECO2_MAKE) equiv-final

# The release's checks on ECO 2's final files, which the release's own rules
# must take as they are
ECO2_OLD = $(foreach ext,odb v def spef gds,-o $(ECO2_FINAL_SC).$(ext) -o $(ECO2_FINAL_TOP).$(ext)) \
  $(foreach corner,ss tt ff,-o $(ECO2_ABSTRACT_DIR)/$(PARTITION)_$(corner).lib) -o $(ECO2_ABSTRACT_DIR)/$(PARTITION).lef

.PHONY: eco2-handoff-check eco2-clamp-check eco2-gating-check
eco2-handoff-check: $(ECO2_SRC)/applied
	$(ECO2_MAKE) $(ECO2_OLD) handoff-check

eco2-clamp-check: $(ECO2_SRC)/applied
	$(ECO2_MAKE) $(ECO2_OLD) clamp-check

eco2-gating-check:
	$(MAKE) --no-print-directory gating-check GATING_SC=$(ECO2_SC)/synth/synth.v GATING_TOP=$(ECO2_TOP)/synth/synth.v

# The targets check reads the top's outline report beside the final reports
eco2-top: $(ECO2_TOP)/outline/outline.rpt

$(ECO2_TOP)/outline/outline.rpt: $(LP_BUILD)/$(TOP)/outline/outline.rpt
	@mkdir -p $(dir $@)
	cp $< $@

# Worst slow-corner setup slack through every net that the ECO taps, on
# release 1.2's final layout and on the ECO's, and through the ECO's new nets
# tap_slack LEVEL, RESULTS FOLDER, NETS, OUTPUT
define tap_slack
	RESULTS_DIR=$(2) DESIGN_NAME=$(1) SDC_FILE=$($(1)_SDC) \
	  ADDITIONAL_LEFS="$($(1)_ECO2_LEFS)" ADDITIONAL_LIBS="$($(1)_ECO2_LIBS)" LOAD_STAGE=final \
	  ABSTRACT_DIR=$(ECO2_ABSTRACT_DIR) ABSTRACT_CORNER=ss CLOCK_TREE_BUILT=1 CORNERS="$($(1)_CORNERS)" \
	  ECO2_SLACK_NETS=$(3) ECO2_SLACK_OUT=$(4) \
	  $(PNR) -exit flow/eco2/tap_slack.tcl > $(4:.txt=.log) 2>&1 || { tail -20 $(4:.txt=.log); exit 1; }
endef

.PHONY: eco2-tap-slack
eco2-tap-slack:
	for level in $(PARTITION) $(TOP); do \
	  awk '($$1 == "gain" || $$1 == "lost") && $$2 !~ /^(spare|eco2)_/ {print $$2}' $(ECO2_DIR)/$$level/patch/changes.txt \
	    | sort -u > $(ECO2_DIR)/$$level/tapped_nets.txt; \
	  awk '$$1 == "route" && $$2 ~ /^eco2_/ {print $$2}' $(ECO2_DIR)/$$level/patch/changes.txt \
	    | sort -u > $(ECO2_DIR)/$$level/new_nets.txt; done
	$(call tap_slack,$(PARTITION),$(LP_BUILD)/$(PARTITION),$(ECO2_SC)/tapped_nets.txt,$(ECO2_SC)/tap_slack_before.txt)
	$(call tap_slack,$(PARTITION),$(ECO2_SC),$(ECO2_SC)/tapped_nets.txt,$(ECO2_SC)/tap_slack_after.txt)
	$(call tap_slack,$(PARTITION),$(ECO2_SC),$(ECO2_SC)/new_nets.txt,$(ECO2_SC)/new_slack.txt)
	$(call tap_slack,$(TOP),$(LP_BUILD)/$(TOP),$(ECO2_TOP)/tapped_nets.txt,$(ECO2_TOP)/tap_slack_before.txt)
	$(call tap_slack,$(TOP),$(ECO2_TOP),$(ECO2_TOP)/tapped_nets.txt,$(ECO2_TOP)/tap_slack_after.txt)
	$(call tap_slack,$(TOP),$(ECO2_TOP),$(ECO2_TOP)/new_nets.txt,$(ECO2_TOP)/new_slack.txt)
	$(PYTHON) scripts/tap_slack_table.py $(ECO2_SC) $(ECO2_TOP)

# The map's edit alone on release 1.2's partition, in a folder of its own
.PHONY: eco2-map-run
eco2-map-run:
	@mkdir -p $(ECO2_MAP_RUN)/patch
	RESULTS_DIR=$(ECO2_MAP_RUN) DESIGN_NAME=$(PARTITION) SDC_FILE=$($(PARTITION)_SDC) \
	  ADDITIONAL_LEFS="$(MACRO_LEFS)" ADDITIONAL_LIBS="$(MACRO_LIBS)" LOAD_STAGE=release CLOCK_TREE_BUILT=1 \
	  CORNERS="$($(PARTITION)_CORNERS)" ECO2_MAP=$(ECO2_MAP_RUN)/map.tcl \
	  $(PNR) -exit flow/eco2/patch.tcl > $(ECO2_MAP_RUN)/patch/patch.log 2>&1

