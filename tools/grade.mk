# The 1.2 GHz grade of release 1.3 with gatesyn and laypnr: release 1.3's
# RTL with the grade's patches, synthesized with release 1.2's clock gating and
# laid out anew at both levels in build/grade/ for clk_core at 833 ps, by the
# release's own rules in a second make with release 1.2's settings and the
# ones below. Included after eco2.mk.

GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_SC_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(SC_RTL))
GRADE_TOP_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(TOP_RTL))
GRADE_FINAL_SC := $(GRADE_BUILD)/$(PARTITION)/final/$(PARTITION)
GRADE_FINAL_TOP := $(GRADE_BUILD)/$(TOP)/final/$(TOP)

# Registers kept ungated: release 1.2's and the grade's own
GRADE_GATE_EXCEPT := flow/grade/gating_except.txt

# Threshold flavours of the layout; the trial runs without SLVT
GRADE_VT ?= R L SL

# The grade's constraints and stage scripts come first, release 1.2's next.
# Its pins and bumps are those of every release since 1.0, which the grade's
# sign-off holds against release 1.3's final top.
GRADE_SETTINGS = $(LP_SETTINGS) BUILD=$(GRADE_BUILD) FLOW_DIRS="flow/grade flow/lp" \
  SDC_DIR=constraints/grade CORE_PERIOD_NS=$(GRADE_PERIOD_NS) PNR_VT="$(GRADE_VT)" \
  SC_RTL="$(GRADE_SC_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
  SYNTH_SCRIPT=tools/synth_grade.tcl SYNTH_SCRIPTS="tools/synth.tcl tools/synth_gated.tcl tools/synth_grade.tcl $(GRADE_GATE_EXCEPT)" \
  SYNTH_OPTIONS="-gate $(LP_GATE) -gate_min_bits $(LP_GATE_MIN_BITS) -gate_max_bits $(LP_GATE_MAX_BITS) -gate_except $(GRADE_GATE_EXCEPT)" \
  TOP_ECO_REPAIR=tools/grade_top_eco_repair.tcl \
  TOP_ECO_REPAIR_FILES="tools/top_eco_repair.tcl tools/lp_top_eco_repair.tcl tools/grade_even_tree.tcl tools/grade_top_eco_repair.tcl"
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

# The partition's ECO stage of the grade also repairs its scan enable tree
# and evens its routed tree, by hooks of this folder
GRADE_SC_ECO_REPAIR := tools/grade_sc_eco_repair.tcl
GRADE_SC_ECO_REPAIR_FILES := $(GRADE_SC_ECO_REPAIR) tools/scan_enable_repair.tcl tools/grade_even_tree.tcl
ifeq ($(FLOW_DIRS),flow/grade flow/lp)
# Every level of the partition's tree above the registers gets the
# double-spaced rule (its stage script asks for half, and the laypnr option
# given last takes precedence). Without it routing added 16 to 18 ps to the
# partition's tree on the grade's RTL, and with it 8 ps. The top keeps half:
# with the full rule its routed registers spread over 37 ps, without it 12 ps.
GRADE_SC_CTS_ARGS := $(CTS_ARGS) -apply_ndr full
$(BUILD)/$(PARTITION)/clock/clock.odb: private CTS_ARGS = $(GRADE_SC_CTS_ARGS)
$(BUILD)/$(PARTITION)/clock/clock.odb: $$(call stamp,$(PARTITION).clock_rule,flow/$(PARTITION)/clock.tcl,$(GRADE_SC_CTS_ARGS))

# The top's leaves span at most 20 um. Its routed registers spread over 21 to
# 29 ps where the tree step had 13 to 18 ps, and both ends of the spread were
# leaves with 33 to 36 um of wire, whose delay routing changes the most.
GRADE_TOP_CTS_ARGS := $(CTS_ARGS) -sink_clustering_max_diameter 20
$(BUILD)/$(TOP)/clock/clock.odb: private CTS_ARGS = $(GRADE_TOP_CTS_ARGS)
$(BUILD)/$(TOP)/clock/clock.odb: $$(call stamp,$(TOP).clock_rule,flow/$(TOP)/clock.tcl,$(GRADE_TOP_CTS_ARGS))

$(BUILD)/$(PARTITION)/eco/eco.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ECO_EDITS=$(ECO_EDITS) ECO_REPAIR_TCL=$(GRADE_SC_ECO_REPAIR)
$(BUILD)/$(PARTITION)/eco/eco.odb: $$(call stamp,$(PARTITION).eco_repair,$(GRADE_SC_ECO_REPAIR_FILES),)
endif

.PHONY: grade-synth grade-sc grade-top grade
grade-synth: $(GRADE_SRC)/applied
	$(GRADE_MAKE) synth

grade-sc: $(GRADE_SRC)/applied $(LP_RELEASE_SC_DEF)
	$(GRADE_MAKE) final-sc views-sc

grade-top: grade-sc $(LP_RELEASE_TOP_DEF) $(BUILD)/$(TOP)/grid/grid.odb
	$(GRADE_MAKE) final-top gds-top

grade: grade-top

# Any other rule of the release on the grade's files, such as
# make grade-place-sc or make grade-equiv-final
grade-%: $(GRADE_SRC)/applied
	$(GRADE_MAKE) $*
