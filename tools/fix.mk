# Release 1.3.1 with gatesyn and laypnr: release 1.3's RTL with the fixes of
# eco/fix/, synthesized with release 1.2's clock gating and laid out anew at
# both levels in build/fix/ for clk_core at 952 ps, by the release's own rules
# in a second make with release 1.2's settings and the ones below. Included
# after eco2.mk.

FIX_BUILD := $(BUILD)/$(FIX)
FIX_SC_RTL := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(SC_RTL))
FIX_TOP_RTL := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(TOP_RTL))
FIX_FINAL_SC := $(FIX_BUILD)/$(PARTITION)/final/$(PARTITION)
FIX_FINAL_TOP := $(FIX_BUILD)/$(TOP)/final/$(TOP)

# Registers kept ungated: release 1.2's and the BIST engine's address
FIX_GATE_EXCEPT := flow/fix/gating_except.txt

# The release's mode files and the two layout mode files come first, release
# 1.2's stage scripts next. Pins and bumps are those of every release since
# 1.0, which sign-off holds against release 1.3's final layouts.
FIX_SETTINGS = $(LP_SETTINGS) BUILD=$(FIX_BUILD) FLOW_DIRS="flow/fix flow/lp" SDC_DIR=constraints/fix \
  SC_RTL="$(FIX_SC_RTL)" TOP_RTL="$(FIX_TOP_RTL)" \
  SYNTH_SCRIPT=tools/synth_grade.tcl SYNTH_SCRIPTS="tools/synth.tcl tools/synth_gated.tcl tools/synth_grade.tcl $(FIX_GATE_EXCEPT)" \
  SYNTH_OPTIONS="-gate $(LP_GATE) -gate_min_bits $(LP_GATE_MIN_BITS) -gate_max_bits $(LP_GATE_MAX_BITS) -gate_except $(FIX_GATE_EXCEPT)"
FIX_MAKE = $(MAKE) --no-print-directory $(FIX_SETTINGS)

# The partition's ECO stage also repairs its scan enable tree, by a hook of
# this folder
FIX_SC_ECO_REPAIR := tools/scan_enable_repair.tcl
ifeq ($(FLOW_DIRS),flow/fix flow/lp)
$(BUILD)/$(PARTITION)/eco/eco.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ECO_EDITS=$(ECO_EDITS) ECO_REPAIR_TCL=$(FIX_SC_ECO_REPAIR)
$(BUILD)/$(PARTITION)/eco/eco.odb: $$(call stamp,$(PARTITION).eco_repair,$(FIX_SC_ECO_REPAIR),)
endif

.PHONY: fix-synth fix-sc fix-top fix
fix-synth: $(FIX_SRC)/applied
	$(FIX_MAKE) synth

fix-sc: $(FIX_SRC)/applied $(LP_RELEASE_SC_DEF)
	$(FIX_MAKE) final-sc views-sc

fix-top: fix-sc $(LP_RELEASE_TOP_DEF) $(BUILD)/$(TOP)/grid/grid.odb
	$(FIX_MAKE) final-top gds-top

fix: fix-top

# Any other rule of the release on release 1.3.1's files, such as
# make fix-equiv-final or make fix-handoff-check
fix-%: $(FIX_SRC)/applied
	$(FIX_MAKE) $*
