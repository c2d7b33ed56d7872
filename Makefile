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
CORE_PERIOD_NS := 0.952

TOP_SDC_FILES := $(filter-out constraints/rxcfg_sc_%,$(wildcard constraints/*.sdc))
SC_SDC_FILES := $(wildcard constraints/rxcfg_sc_*.sdc) \
	constraints/rxcfg_core_clock.sdc constraints/rxcfg_queries.sdc constraints/rxcfg_environment.sdc

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases/vectors

model-test:
	$(PYTHON) -m unittest discover -s model -p "test_*.py"

# Macro views without power
# Sign-off counts each macro at the specification's figure, so the views that
# timing reads carry no power of their own.
MACROS := fakeram_256x64 fakeram_32x46
MACRO_LIBS := $(MACROS:%=$(BUILD)/lib/%.lib)
MACRO_MODELS := $(MACROS:%=tb/models/%.v)

lib: $(MACRO_LIBS)

$(BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_macro_power.py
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

# Netlist simulations that sign-off does not run: reset, clamps and BIST
include tools/netsim.mk

# Scan shift simulation and flat timing across the hierarchy
include tools/dft_sta.mk
