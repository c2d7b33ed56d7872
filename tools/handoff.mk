# Views of the final levels for chip integration, written by laypnr and read back by the open tools
# Include after tools/pnr_top.mk, whose final databases these rules read.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/$(TOP)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOP_MODES := func func_sc_off scan_shift bist
HANDOFF_SC_MODES := func scan_shift bist
HANDOFF_THREADS ?= 4

HANDOFF_TOP_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/$(TOP)_%.lib)
HANDOFF_SC_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/$(PARTITION)_%.lib)
HANDOFF_TOP_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/$(TOP)_%.spef)
HANDOFF_SC_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/$(PARTITION)_%.spef)
HANDOFF_TOP_SDC := $(HANDOFF_TOP_MODES:%=$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc)
HANDOFF_SC_SDC := $(HANDOFF_SC_MODES:%=$(HANDOFF_DIR)/sdc/$(PARTITION)_%.sdc)

HANDOFF_VIEWS := $(HANDOFF_DIR)/gds/$(TOP).gds \
	$(HANDOFF_DIR)/lef/$(TOP).lef $(HANDOFF_DIR)/lef/$(PARTITION).lef \
	$(HANDOFF_TOP_LIBS) $(HANDOFF_SC_LIBS) \
	$(HANDOFF_DIR)/verilog/$(TOP).v $(HANDOFF_DIR)/verilog/$(PARTITION).v \
	$(HANDOFF_TOP_SPEF) $(HANDOFF_SC_SPEF) \
	$(HANDOFF_DIR)/upf/$(TOP).upf \
	$(HANDOFF_TOP_SDC) $(HANDOFF_SC_SDC)

.PHONY: handoff handoff-check handoff-check-bad clamp-check clamp-check-bad

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# Copied from the layout as it stands
define copy_view
	@mkdir -p $(dir $@)
	cp $< $@
endef

$(HANDOFF_DIR)/gds/$(TOP).gds: $(FINAL_TOP).gds
	$(copy_view)
$(HANDOFF_DIR)/lef/$(PARTITION).lef: $(ABSTRACT_DIR)/$(PARTITION).lef
	$(copy_view)
$(HANDOFF_SC_LIBS): $(HANDOFF_DIR)/lib/%: $(ABSTRACT_DIR)/%
	$(copy_view)
$(HANDOFF_DIR)/verilog/$(TOP).v: $(FINAL_TOP).v
	$(copy_view)
$(HANDOFF_DIR)/verilog/$(PARTITION).v: $(FINAL_SC).v
	$(copy_view)
$(HANDOFF_DIR)/upf/$(TOP).upf: upf/$(TOP).upf
	$(copy_view)

# ASAP7's extraction rules hold one RC corner, so every corner's file carries
# the same parasitics
$(HANDOFF_TOP_SPEF): $(FINAL_TOP).spef
	$(copy_view)
$(HANDOFF_SC_SPEF): $(FINAL_SC).spef
	$(copy_view)

# The top's abstract and timing views, one laypnr session a corner. As for the
# partition, the timing view is written without the ports' driving cells.
$(HANDOFF_WORK)/$(TOP)_views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	printf 'set rxcfg_views_without_drivers 1\nsource %s\n' $(abspath $<) > $@

$(HANDOFF_TOP_LIBS): $(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(FINAL_TOP).odb $(FINAL_TOP).spef $(ABSTRACT_DIR)/$(PARTITION)_%.lib \
    $(HANDOFF_WORK)/$(TOP)_views.sdc $(TOP_SDC_FILES) flow/handoff/views.tcl flow/$(TOP)/partition.tcl $(FLOW_LIBRARY)
	@mkdir -p $(dir $@) $(HANDOFF_DIR)/lef
	RESULTS_DIR=$(BUILD)/$(TOP) DESIGN_NAME=$(TOP) LOAD_STAGE=final CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(HANDOFF_WORK)/$(TOP)_views.sdc ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$($(TOP)_LEFS)" \
	  CORNERS=$(VIEW_CORNER_$*) PARTITION_VIEWS=1 ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  VIEW_DIR=$(dir $@) VIEW_CORNER=$* VIEW_SPEF=$(FINAL_TOP).spef \
	  $(if $(filter ss,$*),VIEW_LEF=$(HANDOFF_DIR)/lef/$(TOP).lef) \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/views_$*.log; exit 1; }

$(HANDOFF_DIR)/lef/$(TOP).lef: $(HANDOFF_DIR)/lib/$(TOP)_ss.lib ;

# Each mode's constraints from its own laypnr session on the final database,
# at the corners that the layout was closed at
$(HANDOFF_TOP_SDC): $(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(FINAL_TOP).odb $(SDC_DIR)/$(TOP)_%.sdc $(TOP_SDC_FILES) \
    $(foreach corner,ss ff,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib) flow/handoff/mode.tcl $(FLOW_LIBRARY)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	RESULTS_DIR=$(BUILD)/$(TOP) DESIGN_NAME=$(TOP) LOAD_STAGE=final CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_DIR)/$(TOP)_$*.sdc ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$($(TOP)_LEFS)" \
	  CORNERS="$($(TOP)_CORNERS)" PARTITION_VIEWS=1 ABSTRACT_DIR=$(ABSTRACT_DIR) MODE_SDC=$@ \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/mode.tcl > $(HANDOFF_WORK)/$(TOP)_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(TOP)_$*.log; exit 1; }

$(HANDOFF_SC_SDC): $(HANDOFF_DIR)/sdc/$(PARTITION)_%.sdc: $(FINAL_SC).odb $(SDC_DIR)/$(PARTITION)_%.sdc $(SC_SDC_FILES) \
    flow/handoff/mode.tcl $(FLOW_LIBRARY)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	RESULTS_DIR=$(BUILD)/$(PARTITION) DESIGN_NAME=$(PARTITION) LOAD_STAGE=final CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_DIR)/$(PARTITION)_$*.sdc ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  CORNERS="$($(PARTITION)_CORNERS)" MODE_SDC=$@ \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/mode.tcl > $(HANDOFF_WORK)/$(PARTITION)_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(PARTITION)_$*.log; exit 1; }

# Every view read back in a fresh session of the open tools, which chip
# integration reads them with
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --jobs $(HANDOFF_THREADS) \
	--top-modes $(HANDOFF_TOP_MODES) --partition-modes $(HANDOFF_SC_MODES) \
	--tech-lef $(TECH_LEF) --lef $(SC_LEF) $(MACRO_LEFS) \
	--libs ss $(LIB_FILES_SLOW) $(MACRO_LIBS) --libs tt $(LIB_FILES_TYPICAL) $(MACRO_LIBS) \
	--libs ff $(LIB_FILES_FAST) $(MACRO_LIBS)

handoff-check: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --folder $(HANDOFF_DIR)

# Bad views: a net dropped from a partition SPEF, a port renamed in a top SDC,
# a pin renamed in the top's abstract and a top Liberty view cut short. Each
# must fail, and every other view must pass.
HANDOFF_BAD := $(BUILD)/handoff-bad
HANDOFF_BAD_EXPECTED := lef+netlist_$(TOP) liberty_$(TOP)_tt spef_$(PARTITION)_ss sdc_$(TOP)_func

handoff-check-bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD) && cp -al $(HANDOFF_DIR) $(HANDOFF_BAD)
	cd $(HANDOFF_BAD) && rm spef/$(PARTITION)_ss.spef sdc/$(TOP)_func.sdc lef/$(TOP).lef lib/$(TOP)_tt.lib
	awk '/^\*D_NET/ { nets++ } nets == 100 { if (/^\*END/) nets++; next } { print }' \
	  $(HANDOFF_DIR)/spef/$(PARTITION)_ss.spef > $(HANDOFF_BAD)/spef/$(PARTITION)_ss.spef
	sed '0,/get_ports {grant_valid}/s//get_ports {grant_valve}/' \
	  $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc > $(HANDOFF_BAD)/sdc/$(TOP)_func.sdc
	sed 's/^\(  *\)\(PIN\|END\) strobe_valid$$/\1\2 strobe_ready/' $(HANDOFF_DIR)/lef/$(TOP).lef > $(HANDOFF_BAD)/lef/$(TOP).lef
	head -c 1000000 $(HANDOFF_DIR)/lib/$(TOP)_tt.lib > $(HANDOFF_BAD)/lib/$(TOP)_tt.lib
	for view in spef/$(PARTITION)_ss.spef sdc/$(TOP)_func.sdc lef/$(TOP).lef lib/$(TOP)_tt.lib; do \
	  ! cmp -s $(HANDOFF_DIR)/$$view $(HANDOFF_BAD)/$$view || { echo "$$view was not damaged"; exit 1; }; done
	! $(HANDOFF_CHECK) --folder $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.txt
	@cat $(HANDOFF_BAD)/check.txt
	test "$$(awk '$$1 == "FAIL" { print $$2 "_" $$3 }' $(HANDOFF_BAD)/check.txt | sort | xargs)" = \
	  "$$(echo $(HANDOFF_BAD_EXPECTED) | xargs -n1 | sort | xargs)"
	@echo "handoff-check-bad: exactly the four damaged views failed"

# Power intent against the final top netlist: every partition output through
# one clamp, every clamp on a partition output, each enabled as the UPF says
CLAMP_CHECK = $(PYTHON) scripts/check_clamps.py --upf upf/$(TOP).upf \
	$(foreach lef,$(SC_LEF) $(MACRO_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef,--lef $(lef)) \
	$(foreach lib,$(LIB_FILES_SLOW),--lib $(lib))

clamp-check: $(FINAL_TOP).v upf/$(TOP).upf $(ABSTRACT_DIR)/$(PARTITION).lef
	$(CLAMP_CHECK) $<

# Bad netlists: the clamp of lane 1's demapper data bit 5 removed, its loads
# driven by the partition's pin, the same clamp with its enable tied open, and
# an AND gate of the top's logic renamed as a clamp
CLAMP_BAD := $(BUILD)/$(TOP)/clamp-check
CLAMP_BAD_GATE := \\u_clamp_dmap.g_bit[5].u_and

clamp-check-bad: $(FINAL_TOP).v upf/$(TOP).upf $(ABSTRACT_DIR)/$(PARTITION).lef
	@mkdir -p $(CLAMP_BAD)
	awk -v gate='$(CLAMP_BAD_GATE)' 'FNR == 1 { pass++ } \
		$$2 == gate { inside = 1; found++ } \
		inside { text = text $$0; if ($$0 ~ /\);/) inside = 0; if (pass == 2) next } \
		pass == 1 && !inside && text != "" && !input { \
			match(text, /\.A\([^)]*\)/); input = substr(text, RSTART + 3, RLENGTH - 4); \
			match(text, /\.Y\([^)]*\)/); output = substr(text, RSTART + 3, RLENGTH - 4) } \
		pass == 2 { gsub("\\(" output "\\)", "(" input ")"); print } \
		END { exit found != 2 || input == "" }' $< $< > $(CLAMP_BAD)/bypassed.v
	awk -v gate='$(CLAMP_BAD_GATE)' '$$2 == gate { inside = 1; found++ } \
		inside && sub(/\.B\([^)]*\)/, ".B(1'"'"'b1)") { inside = 0 } \
		{ print } END { exit found != 1 }' $< > $(CLAMP_BAD)/tied_open.v
	awk '!done && $$1 ~ /^AND2x2_ASAP7_75t_/ && $$2 !~ /u_clamp_/ { $$2 = "\\u_clamp_extra.u_and"; done = 1 } \
		{ print } END { exit !done }' $< > $(CLAMP_BAD)/extra.v
	! $(CLAMP_CHECK) $(CLAMP_BAD)/bypassed.v > $(CLAMP_BAD)/bypassed.txt
	@cat $(CLAMP_BAD)/bypassed.txt
	grep -q '^FAIL u_sc/dmap_data\[5\] reaches .* without a clamp' $(CLAMP_BAD)/bypassed.txt
	grep -q '^FAIL u_sc/dmap_data\[5\] reaches 0 clamp gates' $(CLAMP_BAD)/bypassed.txt
	! $(CLAMP_CHECK) $(CLAMP_BAD)/tied_open.v > $(CLAMP_BAD)/tied_open.txt
	@cat $(CLAMP_BAD)/tied_open.txt
	grep -q '^FAIL enable .* (u_clamp_dmap.g_bit\[5\].u_and first) depends on nothing' $(CLAMP_BAD)/tied_open.txt
	! $(CLAMP_CHECK) $(CLAMP_BAD)/extra.v > $(CLAMP_BAD)/extra.txt
	@cat $(CLAMP_BAD)/extra.txt
	grep -q '^FAIL u_clamp_extra.u_and sits on no output of u_sc' $(CLAMP_BAD)/extra.txt
	@echo "clamp-check-bad: every bad netlist failed as expected"
