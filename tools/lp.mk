# Release 1.2 with gatesyn and laypnr: the patched RTL of release 1.1,
# synthesized with clock gating and laid out anew at both levels in
# build/lp/, by the release's own rules in a second make with the settings
# below. Included after eco1.mk.

LP_BUILD := $(BUILD)/lp
LP_FINAL_SC := $(LP_BUILD)/$(PARTITION)/final/$(PARTITION)
LP_FINAL_TOP := $(LP_BUILD)/$(TOP)/final/$(TOP)

# Clock gating in synthesis: the kit's gate, the fewest and most flip-flops
# behind one gate, and the registers that keep their enable multiplexer
LP_GATE ?= ICGx4_ASAP7_75t_R
LP_GATE_MIN_BITS ?= 8
LP_GATE_MAX_BITS ?= 32
LP_GATE_EXCEPT := flow/lp/gating_except.txt

# What release 1.2 takes over from the released layouts: the pins of each
# level, which release 1.1 holds to release 1.0's floorplan, and the top's
# bump map
LP_RELEASE_SC_DEF := $(BUILD)/$(PARTITION)/floorplan/floorplan.def
LP_RELEASE_TOP_DEF := $(BUILD)/$(TOP)/floorplan/floorplan.def
LP_RELEASE_BUMPS := $(BUILD)/$(TOP)/grid/bumps.csv

# The tree builder may copy the gates to their sinks (laypnr's
# -clone_clock_gates), the routed-database stage takes the spare cells and
# the cell recovery, and the top's repair there also evens the leaves that
# clock gates drive
LP_SETTINGS = BUILD=$(LP_BUILD) FLOW_DIR=flow/lp \
  SC_RTL="$(ECO_SC_RTL)" TOP_RTL="$(ECO_TOP_RTL)" \
  SYNTH_SCRIPT=tools/synth_gated.tcl SYNTH_SCRIPTS="tools/synth.tcl tools/synth_gated.tcl $(LP_GATE_EXCEPT)" \
  SYNTH_OPTIONS="-gate $(LP_GATE) -gate_min_bits $(LP_GATE_MIN_BITS) -gate_max_bits $(LP_GATE_MAX_BITS) -gate_except $(LP_GATE_EXCEPT)" \
  EQUIV_HINTS=hints EQUIV_OPTIONS="clock_gates: as_enables" CTS_ARGS="-max_skew 20 -clone_clock_gates" ECO_EDITS=flow/lp/common/eco_edits.tcl \
  TOP_ECO_REPAIR=tools/lp_top_eco_repair.tcl TOP_ECO_REPAIR_FILES="tools/top_eco_repair.tcl tools/lp_top_eco_repair.tcl" \
  LP_RELEASE_SC_DEF=$(LP_RELEASE_SC_DEF) LP_RELEASE_TOP_DEF=$(LP_RELEASE_TOP_DEF) LP_RELEASE_BUMPS=$(LP_RELEASE_BUMPS)
LP_MAKE = $(MAKE) --no-print-directory $(LP_SETTINGS)

# The second make sees the release's files as plain inputs
ifeq ($(FLOW_DIR),flow/lp)
$(BUILD)/$(PARTITION)/floorplan/floorplan.odb: $(LP_RELEASE_SC_DEF) $$(call stamp,$(PARTITION).release_pins,$(LP_RELEASE_SC_DEF),)
$(BUILD)/$(TOP)/floorplan/floorplan.odb: $(LP_RELEASE_TOP_DEF) $$(call stamp,$(TOP).release_pins,$(LP_RELEASE_TOP_DEF),)
$(BUILD)/$(TOP)/grid/grid.odb: $(LP_RELEASE_BUMPS) $$(call stamp,$(TOP).release_bumps,$(LP_RELEASE_BUMPS),)
endif

.PHONY: lp-synth lp-sc lp-top lp
lp-synth: $(ECO_SRC)/applied
	$(LP_MAKE) synth

lp-sc: $(ECO_SRC)/applied $(LP_RELEASE_SC_DEF)
	$(LP_MAKE) final-sc views-sc

lp-top: lp-sc $(LP_RELEASE_TOP_DEF) $(BUILD)/$(TOP)/grid/grid.odb
	$(LP_MAKE) final-top gds-top

lp: lp-top

# Any other rule of the release on release 1.2's files, such as
# make lp-equiv-final or make lp-layout-check
lp-%: $(ECO_SRC)/applied
	$(LP_MAKE) $*

# Supply sources
# Release 1.2 keeps the bump map of release 1.1, so the top's feed points
# must match the [power] sources of release 1.1's sign-off configuration
LP_SOURCES := $(LP_BUILD)/$(TOP)/grid/sources.toml
LP_SUPPLY_CHECK = $(PYTHON) scripts/check_supply.py --release signoff/$(TOP)_eco1.toml

.PHONY: supply-check supply-check-bad
supply-check:
	$(LP_SUPPLY_CHECK) $(LP_SOURCES)

# The check must fail on the sources with the VDD_SC bump at (108.49, 16.69)
# moved north by one bump pitch (50 um), naming both of its points
LP_SUPPLY_BAD := $(LP_BUILD)/supply-check

supply-check-bad:
	@mkdir -p $(LP_SUPPLY_BAD)
	sed '/^sources\.VDD_SC /s/\["M9", \(105\.680\|111\.080\), 16\.690\]/["M9", \1, 66.690]/g' \
	  $(LP_SOURCES) > $(LP_SUPPLY_BAD)/moved.toml
	! $(LP_SUPPLY_CHECK) $(LP_SUPPLY_BAD)/moved.toml > $(LP_SUPPLY_BAD)/moved.txt
	@cat $(LP_SUPPLY_BAD)/moved.txt
	grep -q '^FAIL VDD_SC: M9 (105.680, 16.690) of the release is missing' $(LP_SUPPLY_BAD)/moved.txt
	grep -q '^FAIL VDD_SC: M9 (105.680, 66.690) is not in the release' $(LP_SUPPLY_BAD)/moved.txt
	test $$(grep -c '^FAIL' $(LP_SUPPLY_BAD)/moved.txt) -eq 4
	@echo "supply-check-bad: the moved bump was found"
