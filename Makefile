# Hokitika-RXCFG build: vectors, model tests, macro views, synthesis, simulation and layout

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
BUILD := build

.DELETE_ON_ERROR:
.PHONY: all vectors model-test lib synth synth-sc synth-top

all: synth

# Sources, as the design descriptions list them
json = $(shell $(PYTHON) -c 'import functools, json, sys; value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

TOP_RTL := $(call json,design.json,files)
SC_RTL := $(call json,designs/rxcfg_sc.json,files)
BENCH_TOP := $(call json,design.json,bench top)
BENCH_FILES := $(filter-out $(TOP_RTL),$(call json,design.json,bench files))
CORE_PERIOD_NS ?= 0.952

# Content stamps
# A checkout gives every source a new date, and build/ may outlive it, so the
# stages depend on a stamp of their sources and settings, not on their dates.
# $(call stamp,NAME,FILES,SETTINGS) gives the stamp's path and rewrites it only
# when the hash of the files' content and the settings' text changes. Rules
# write it as $$(call stamp,...), which is expanded once every setting is read.
.SECONDEXPANSION:
STAMP_DIR = $(BUILD)/stamps
stamp_missing = $(filter-out $(wildcard $(1)),$(1))
stamp = $(if $(call stamp_missing,$(2)),$(error stamp $(1): no $(call stamp_missing,$(2))))$(shell \
	mkdir -p $(STAMP_DIR) && hash=$$({ printf '%s\n' '$(subst ','\'',$(3))'; sha256sum $(2) </dev/null; } | sha256sum | cut -c1-64) \
	&& { test "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$hash" || echo "$$hash" > $(STAMP_DIR)/$(1); })$(STAMP_DIR)/$(1)

# The 1.2 GHz grade keeps its own mode files in constraints/grade, which read
# the shared ones of constraints/
SDC_DIR ?= constraints
own_sdc = $(if $(filter-out constraints,$(SDC_DIR)),$(1))
TOP_SDC_FILES := $(filter-out constraints/rxcfg_sc_% $(SDC_DIR)/rxcfg_sc_%,$(wildcard constraints/*.sdc $(call own_sdc,$(SDC_DIR)/*.sdc)))
SC_SDC_FILES := $(wildcard constraints/rxcfg_sc_*.sdc $(call own_sdc,$(SDC_DIR)/rxcfg_sc_*.sdc)) \
	constraints/rxcfg_core_clock.sdc constraints/rxcfg_queries.sdc constraints/rxcfg_environment.sdc

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases/vectors

model-test:
	$(PYTHON) -m unittest discover -s model -p "test_*.py"

# ECO 1: the release's RTL, model and testbench copied, with the patches of
# eco/ applied to the copy, and the vector sets of the patched model
ECO := eco1
ECO_SRC := $(BUILD)/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.v)
.PHONY: eco-src eco-vectors

eco-src: $(ECO_SRC)/applied

# copy_and_patch FOLDER, PATCHES: the release's sources with the patches applied
define copy_and_patch
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $(1)/applied
endef

$(ECO_SRC)/applied: $$(call stamp,$(ECO).src,$(ECO_FROZEN) $(ECO_PATCHES),)
	$(call copy_and_patch,$(ECO_SRC),$(ECO_PATCHES))

eco-vectors: $(BUILD)/$(ECO)/vectors/done

# The release's sets must come out of the patched model as committed
RELEASE_VECTOR_SETS := $(notdir $(patsubst %/,%,$(wildcard tests/cases/vectors/*/)))

$(BUILD)/$(ECO)/vectors/done: $(ECO_SRC)/applied
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) $(ECO_SRC)/model/gen_vectors.py --out $(dir $@)
	for set in $(RELEASE_VECTOR_SETS); do \
	  diff -r tests/cases/vectors/$$set $(dir $@)$$set || exit 1; done
	touch $@

# ECO 2 (release 1.3): ECO 1's copy again, with the patches of eco/eco2/ on
# top of ECO 1's, and every vector set generated from the patched model,
# since the first code-block flag changes all of them
ECO2 := eco2
ECO2_SRC := $(BUILD)/$(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_VECTORS := $(BUILD)/$(ECO2)/vectors
.PHONY: eco2-src eco2-vectors eco2-vectors-bad

eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $$(call stamp,$(ECO2).src,$(ECO_FROZEN) $(ECO2_PATCHES),)
	$(call copy_and_patch,$(ECO2_SRC),$(ECO2_PATCHES))

eco2-vectors: $(ECO2_VECTORS)/done

# Every set must equal release 1.2's but for bit 58 of code block 0
compare_vectors = $(PYTHON) scripts/compare_vectors.py --reference tests/cases/vectors \
	--reference $(BUILD)/$(ECO)/vectors

$(ECO2_VECTORS)/done: $(ECO2_SRC)/applied $(BUILD)/$(ECO)/vectors/done $$(call stamp,$(ECO2).compare,scripts/compare_vectors.py,)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) $(ECO2_SRC)/model/gen_vectors.py --out $(dir $@)
	$(compare_vectors) $(dir $@)
	touch $@

# Bad inputs: bit 58 also set on code block 1 of set r1's first grant (word 6
# of symbol 0, line 8), and then set crs_alt missing
ECO2_VECTORS_BAD := $(BUILD)/$(ECO2)/vectors-bad

eco2-vectors-bad: $(ECO2_VECTORS)/done
	@rm -rf $(ECO2_VECTORS_BAD) && mkdir -p $(ECO2_VECTORS_BAD)
	cp -r $(filter-out %/done,$(wildcard $(ECO2_VECTORS)/*)) $(ECO2_VECTORS_BAD)/
	awk 'NR == 8 && /^8/ {digit = index("0123456789abcdef", substr($$0, 2, 1)) - 1; \
	  if (digit % 8 < 4) digit += 4; $$0 = "8" substr("0123456789abcdef", digit + 1, 1) substr($$0, 3)} {print}' \
	  $(ECO2_VECTORS)/r1/expect_ldpc.memh > $(ECO2_VECTORS_BAD)/r1/expect_ldpc.memh
	! cmp -s $(ECO2_VECTORS)/r1/expect_ldpc.memh $(ECO2_VECTORS_BAD)/r1/expect_ldpc.memh
	$(compare_vectors) $(ECO2_VECTORS_BAD) > $(ECO2_VECTORS_BAD)/flag.txt; test $$? -eq 1
	@cat $(ECO2_VECTORS_BAD)/flag.txt
	grep -q '^FAULT r1: expect_ldpc.memh: grant 0 symbol 0 word 6: .* (bits \[58\])$$' $(ECO2_VECTORS_BAD)/flag.txt
	test $$(grep -c '^FAULT' $(ECO2_VECTORS_BAD)/flag.txt) -eq 2
	cp $(ECO2_VECTORS)/r1/expect_ldpc.memh $(ECO2_VECTORS_BAD)/r1/
	rm -r $(ECO2_VECTORS_BAD)/crs_alt
	$(compare_vectors) $(ECO2_VECTORS_BAD) > $(ECO2_VECTORS_BAD)/missing.txt; test $$? -eq 1
	@cat $(ECO2_VECTORS_BAD)/missing.txt
	grep -q '^FAULT crs_alt: missing from $(ECO2_VECTORS_BAD), present in $(BUILD)/$(ECO)/vectors$$' \
	  $(ECO2_VECTORS_BAD)/missing.txt
	test $$(grep -c '^FAULT' $(ECO2_VECTORS_BAD)/missing.txt) -eq 1
	@echo "eco2-vectors-bad: both bad inputs failed as expected"

# Release 1.3.1: release 1.3's copy again, with the fixes of eco/fix/ on top
# of ECO 1's and ECO 2's patches. Its vector sets are release 1.3's.
FIX := fix
FIX_SRC := $(BUILD)/$(FIX)/src
FIX_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/fix/*.patch))
.PHONY: fix-src

fix-src: $(FIX_SRC)/applied

$(FIX_SRC)/applied: $$(call stamp,$(FIX).src,$(ECO_FROZEN) $(FIX_PATCHES),)
	$(call copy_and_patch,$(FIX_SRC),$(FIX_PATCHES))

# The 1.2 GHz grade: release 1.3.1's copy again, with the grade's patches of
# eco/grade/ on top. Its function is release 1.3.1's, so it reads release
# 1.3's vector sets.
GRADE := grade
GRADE_SRC := $(BUILD)/$(GRADE)/src
GRADE_PATCHES := $(FIX_PATCHES) $(sort $(wildcard eco/grade/*.patch))
GRADE_PERIOD_NS := 0.833
.PHONY: grade-src

grade-src: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $$(call stamp,$(GRADE).src,$(ECO_FROZEN) $(GRADE_PATCHES),)
	$(call copy_and_patch,$(GRADE_SRC),$(GRADE_PATCHES))

# Release 1.3.1 and the grade keep release 1.3's bumps, so each top's feed
# points must match the [power] sources of release 1.3's sign-off configuration
.PHONY: grade-supply-check grade-gating-check fix-supply-check fix-gating-check
grade-supply-check:
	$(PYTHON) scripts/check_supply.py --release signoff/$(TOP)_eco2.toml $(BUILD)/$(GRADE)/$(TOP)/grid/sources.toml

fix-supply-check:
	$(PYTHON) scripts/check_supply.py --release signoff/$(TOP)_eco2.toml $(BUILD)/$(FIX)/$(TOP)/grid/sources.toml

fix-gating-check:
	$(MAKE) --no-print-directory gating-check GATING_SC=$(BUILD)/$(FIX)/$(PARTITION)/synth/synth.v \
	  GATING_TOP=$(BUILD)/$(FIX)/$(TOP)/synth/synth.v

grade-gating-check:
	$(MAKE) --no-print-directory gating-check GATING_SC=$(BUILD)/$(GRADE)/$(PARTITION)/synth/synth.v \
	  GATING_TOP=$(BUILD)/$(GRADE)/$(TOP)/synth/synth.v

# The splice must refuse routing of the changed nets that reaches above M4:
# the partition's routed DEF with the first M3 wire of a changed net moved to
# M5. The trim must refuse a lost pin that no wire reaches.
ECO2_WIRING_BAD := $(BUILD)/$(ECO2)/wiring-bad
ECO2_ROUTE_SC := $(BUILD)/$(ECO2)/rxcfg_sc

.PHONY: eco2-wiring-bad
eco2-wiring-bad:
	@test -f $(ECO2_ROUTE_SC)/route/routed.def || { echo "eco2-wiring-bad: no routed DEF, run make eco2-sc first"; exit 1; }
	@rm -rf $(ECO2_WIRING_BAD) && mkdir -p $(ECO2_WIRING_BAD)
	net=$$(awk '$$1 == "route" && $$2 ~ /^eco2_/ {print $$2; exit}' $(ECO2_ROUTE_SC)/route/changes.txt) && test -n "$$net" && \
	  awk -v net="$$net" '$$1 == "-" && $$2 == net {inside = 1} inside && !done && / M3 \(/ {sub(/ M3 \(/, " M5 ("); done = 1} \
	  inside && /;$$/ {inside = 0} {print}' $(ECO2_ROUTE_SC)/route/routed.def > $(ECO2_WIRING_BAD)/routed.def
	! $(PYTHON) scripts/eco_wiring.py splice $(ECO2_ROUTE_SC)/trim/trimmed.def $(ECO2_WIRING_BAD)/routed.def \
	  $(ECO2_ROUTE_SC)/route/changes.txt --kept $(ECO2_ROUTE_SC)/route/kept.txt --out $(ECO2_WIRING_BAD)/eco.def \
	  --report $(ECO2_WIRING_BAD)/splice.txt 2> $(ECO2_WIRING_BAD)/splice.err
	@cat $(ECO2_WIRING_BAD)/splice.err
	grep -q "routing changed .* above M4" $(ECO2_WIRING_BAD)/splice.err
	sed 's/^lost \(\S*\) \(\S*\) \(\S*\) [0-9]* [0-9]* [0-9]* [0-9]*$$/lost \1 \2 \3 0 0 1 1/' $(ECO2_ROUTE_SC)/patch/changes.txt \
	  > $(ECO2_WIRING_BAD)/changes.txt
	awk '$$1 == "lost" {print $$2}' $(ECO2_ROUTE_SC)/patch/changes.txt | sort -u > $(ECO2_WIRING_BAD)/lost.txt
	! $(PYTHON) scripts/eco_wiring.py trim $(ECO2_ROUTE_SC)/patch/edit.def $(ECO2_WIRING_BAD)/changes.txt \
	  --out $(ECO2_WIRING_BAD)/trimmed.def --report $(ECO2_WIRING_BAD)/trim.txt 2> $(ECO2_WIRING_BAD)/trim.err
	@cat $(ECO2_WIRING_BAD)/trim.err
	grep -q "no branch to its lost pins was found" $(ECO2_WIRING_BAD)/trim.err
	@echo "eco2-wiring-bad: both bad inputs failed as expected"

# The map's edit must stop on a net with two drivers: the partition's map with
# a spare output joined to an address flip-flop's output
ECO2_MAP_BAD := $(BUILD)/$(ECO2)/map-bad

.PHONY: eco2-map-bad
eco2-map-bad:
	@rm -rf $(ECO2_MAP_BAD) && mkdir -p $(ECO2_MAP_BAD)/release
	ln -sfn "$$(realpath $(LP_BUILD)/$(PARTITION)/final/final.odb)" $(ECO2_MAP_BAD)/release/release.odb
	{ cat flow/eco2/$(PARTITION).tcl; \
	  echo 'connect spare_lane1_2_2_inv_1 Y pin {g_lane[0].u_lane.u_ratematch.desc_addr[1]$$_DFF_P_ QN}'; } \
	  > $(ECO2_MAP_BAD)/map.tcl
	! $(MAKE) --no-print-directory eco2-map-run ECO2_MAP_RUN=$(ECO2_MAP_BAD) > $(ECO2_MAP_BAD)/run.txt 2>&1
	grep -q 'eco2: _04634_ has 2 drivers' $(ECO2_MAP_BAD)/patch/patch.log
	@grep -h 'has 2 drivers' $(ECO2_MAP_BAD)/patch/patch.log | head -1
	@echo "eco2-map-bad: the net with two drivers stopped the edit"

# Macro views without power
# Sign-off counts each macro at the specification's figure, so the views that
# timing reads carry no power of their own.
MACROS := fakeram_256x64 fakeram_32x46
MACRO_LIBS := $(MACROS:%=$(BUILD)/lib/%.lib)
MACRO_MODELS := $(MACROS:%=tb/models/%.v)

lib: $(MACRO_LIBS)

$(BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $$(call stamp,lib,scripts/strip_macro_power.py)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/strip_macro_power.py $< $@

# Synthesis; the partition first, since the top holds it as a black box
synth: synth-sc synth-top
synth-sc: $(BUILD)/rxcfg_sc/synth/synth.v
synth-top: $(BUILD)/rxcfg/synth/synth.v

include tools/synth.mk

# Constraints of each level on its synthesized netlist, in every mode, before layout
.PHONY: early-sc early-top
early-sc: $(BUILD)/rxcfg_sc/synth/synth.v
	signoff run signoff/rxcfg_sc.toml --early $<

early-top: $(BUILD)/rxcfg/synth/synth.v
	signoff run signoff/rxcfg.toml --early $<

# Layout: outline, floorplan-sc, place-sc, abstract-sc, floorplan-top, place-top
include tools/pnr.mk
include tools/pnr_top.mk
include tools/handoff.mk
include tools/eco1.mk
include tools/lp.mk
include tools/eco2.mk
include tools/fix.mk
include tools/grade.mk
include tools/bridge_window.mk
include tools/reset_skew.mk
include tools/fix_tests.mk

# Netlist simulations that sign-off does not run: reset, clamps and BIST
include tools/netsim.mk

# Power split of the sign-off runs, and the enables' activity on the workload
include tools/power.mk

# Scan shift simulation and flat timing across the hierarchy
include tools/dft_sta.mk

# Final layouts against the targets that sign-off does not measure
.PHONY: targets-check targets-check-bad signoff
targets-check:
	$(PYTHON) scripts/check_targets.py $(BUILD)

# Bad inputs: reports with an SLVT share of 30%, 25 ps of register skew in the
# partition and the partition's registers 40 ps late at the top, and then with
# the partition's clock report missing
TARGETS_BAD := $(BUILD)/targets-check/bad

targets-check-bad:
	@rm -rf $(TARGETS_BAD) && mkdir -p $(TARGETS_BAD)/rxcfg/outline
	for level in rxcfg_sc rxcfg; do mkdir -p $(TARGETS_BAD)/$$level/final && \
	  cp $(BUILD)/$$level/final/final.rpt $(BUILD)/$$level/final/clock_tree.rpt $(TARGETS_BAD)/$$level/final/; done
	cp $(BUILD)/rxcfg/outline/outline.rpt $(TARGETS_BAD)/rxcfg/outline/
	sed 's/^\(partition registers\|slow partition registers ns\) .*/slow partition registers ns  0.480/' \
	  $(BUILD)/rxcfg/final/clock_balance.rpt > $(TARGETS_BAD)/rxcfg/final/clock_balance.rpt
	sed -i 's/^share SL .*/share SL   0.300/' $(TARGETS_BAD)/rxcfg/final/final.rpt
	sed -i 's/^slow register spread ns .*/slow register spread ns   0.025/' $(TARGETS_BAD)/rxcfg_sc/final/clock_tree.rpt
	$(PYTHON) scripts/check_targets.py $(TARGETS_BAD) > $(TARGETS_BAD)/report.txt; test $$? -eq 1
	@cat $(TARGETS_BAD)/report.txt
	grep -q '^MISS  rxcfg_sc  slow register skew' $(TARGETS_BAD)/report.txt
	grep -q '^MISS  rxcfg     SLVT share' $(TARGETS_BAD)/report.txt
	grep -q '^MISS  rxcfg     slow partition registers after top' $(TARGETS_BAD)/report.txt
	rm $(TARGETS_BAD)/rxcfg_sc/final/clock_tree.rpt
	! $(PYTHON) scripts/check_targets.py $(TARGETS_BAD)
	@echo "targets-check-bad: both bad inputs failed as expected"

# Worst setup and hold paths of both levels' sign-off and of flat timing, as
# tables for the run record
.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/$(PARTITION) $(BUILD)/signoff/$(TOP) $(FLAT_DIR)

# Merged top layout of release 1.1 with the partition's own cells and wires.
# As with flat timing, the GDS is read but is no prerequisite, so that this
# never starts a layout stage.
PYTHON_EXE ?= python3
MERGED_IMAGE := doc/images/$(TOP)_merged.png
MERGED_GDS ?= $(ECO_FINAL_TOP).gds
.PHONY: image-merged
image-merged:
	@test -f $(MERGED_GDS) || { echo "image-merged: no merged GDS at $(MERGED_GDS)"; exit 1; }
	@mkdir -p $(BUILD)/$(TOP)/images
	$(PYTHON_EXE) scripts/draw_merged.py --gds $(MERGED_GDS) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --lef $(MACRO_LEFS) --partition $(PARTITION) --width 900 --oversize 6 --out $(BUILD)/$(TOP)/images/merged.png
	convert $(BUILD)/$(TOP)/images/merged.png -resize 900x -colors 64 PNG8:$(MERGED_IMAGE)

# Whole sign-off from the sources. signoff: release 1.3.1 and the 1.2 GHz
# grade, that is release 1.3 built as by signoff-1.3 and held to the GDS of
# run make-signoff-7, then release 1.3.1 and the grade laid out anew at both
# levels, sign-off of the configurations of both and the project's own checks
# on their netlists. signoff-1.3:
# release 1.3, that is release 1.2's layouts of both levels (release 1.0 to
# GDS, ECO 1 on both, release 1.2 anew) held to the GDS of runs
# make-signoff-3 and make-signoff-4, then ECO 2 on both levels in metal only,
# sign-off of its configurations and the project's checks on its netlists.
# signoff-1.2, signoff-1.1 and signoff-base: releases 1.2, 1.1 and 1.0 signed
# off as before. Figures go to build/signoff_summary.txt and
# build/signoff_1.3_summary.txt to build/signoff_base_summary.txt.
.PHONY: signoff-base signoff-1.1 signoff-1.2 signoff-1.3
signoff:
	BUILD=$(BUILD) MAKE="$(MAKE)" PYTHON=$(PYTHON) RECORD=$(RECORD) bash scripts/signoff_all.sh grade

signoff-1.3:
	BUILD=$(BUILD) MAKE="$(MAKE)" PYTHON=$(PYTHON) bash scripts/signoff_all.sh eco2

signoff-1.2:
	BUILD=$(BUILD) MAKE="$(MAKE)" PYTHON=$(PYTHON) bash scripts/signoff_all.sh lp

signoff-1.1:
	BUILD=$(BUILD) MAKE="$(MAKE)" PYTHON=$(PYTHON) bash scripts/signoff_all.sh eco1

signoff-base:
	BUILD=$(BUILD) MAKE="$(MAKE)" PYTHON=$(PYTHON) bash scripts/signoff_all.sh base

# Clock gates of release 1.2 against registers with a synchronous reset and
# against the resets in their enables, on both levels' synthesized netlists.
# The netlists are read but are no prerequisites, so that this never starts
# synthesis.
.PHONY: gating-check gating-check-bad
GATING_SC := $(LP_BUILD)/$(PARTITION)/synth/synth.v
GATING_TOP := $(LP_BUILD)/$(TOP)/synth/synth.v
GATING_RESETS := rst_sc_n rst_core_n rst_cfg_n
GATING_BAD := $(BUILD)/gating-check/bad
check_gating = $(PYTHON) scripts/check_gating.py $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) \
	$(addprefix --reset ,$(GATING_RESETS))

gating-check:
	$(check_gating) $(GATING_SC) $(GATING_TOP)

# Bad inputs: the partition's first register with a synchronous reset moved to
# the first synthesized gate's output, and then that gate's enable taken from
# rst_sc_n, which the partition receives already synchronized
gating-check-bad:
	@test -f $(GATING_SC) || { echo "gating-check-bad: no netlist at $(GATING_SC)"; exit 1; }
	@rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)
	gclk=$$(awk '/^ *ICG[A-Za-z0-9_]* clockgate\$$_/ {gate = 1} gate && /\.GCLK\(/ \
	  {sub(/.*\.GCLK\(/, ""); sub(/\).*/, ""); print; exit}' $(GATING_SC)) && test -n "$$gclk" && \
	  awk -v net="$$gclk" '/^ *[A-Za-z0-9_]+ \\.*\$$_SDFF/ && !moved {flop = 1} \
	  flop && /\.CLK\(/ {sub(/\.CLK\([^)]*\)/, ".CLK(" net ")"); flop = 0; moved = 1} {print}' \
	  $(GATING_SC) > $(GATING_BAD)/reset_gated.v
	$(check_gating) $(GATING_BAD)/reset_gated.v > $(GATING_BAD)/reset_gated.txt; test $$? -eq 1
	@cat $(GATING_BAD)/reset_gated.txt
	grep -q '^  FAULT $(PARTITION): .*\$$_SDFF[A-Z0-9_]* has a synchronous reset and is clocked through clockgate\$$_' \
	  $(GATING_BAD)/reset_gated.txt
	test $$(grep -c FAULT $(GATING_BAD)/reset_gated.txt) -eq 1
	awk '/^ *ICG[A-Za-z0-9_]* clockgate\$$_/ && !done {gate = 1} \
	  gate && /\.ENA\(/ {sub(/\.ENA\([^)]*\)/, ".ENA(rst_sc_n)"); gate = 0; done = 1} {print}' \
	  $(GATING_SC) > $(GATING_BAD)/reset_enable.v
	$(check_gating) $(GATING_BAD)/reset_enable.v > $(GATING_BAD)/reset_enable.txt; test $$? -eq 1
	@cat $(GATING_BAD)/reset_enable.txt
	grep -q '^  FAULT $(PARTITION): enable of clockgate\$$_[0-9]* reaches reset port rst_sc_n$$' \
	  $(GATING_BAD)/reset_enable.txt
	test $$(grep -c FAULT $(GATING_BAD)/reset_enable.txt) -eq 1
	@echo "gating-check-bad: both bad netlists failed as expected"
