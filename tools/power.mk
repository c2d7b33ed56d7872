# Power of release 1.1 by unit and cell kind, and the enables of release 1.2's gates in Poppy.
# Included after netsim.mk and lp.mk.

POWER_DIR := $(BUILD)/power
POWER_THREADS ?= 4
POWER_LEFS := $(SC_LEF) $(MACRO_LEFS)

# Sign-off runs of release 1.1 and the netlists they judged
POWER_SC_RUN ?= $(BUILD)/signoff/$(PARTITION)-$(ECO)
POWER_TOP_RUN ?= $(BUILD)/signoff/$(TOP)-$(ECO)
POWER_SC_FINAL ?= $(ECO_FINAL_SC).v
POWER_TOP_FINAL ?= $(ECO_FINAL_TOP).v
POWER_SC_SYNTH ?= $(ECO_SC)/synth/synth.v
POWER_TOP_SYNTH ?= $(ECO_TOP)/synth/synth.v
POWER_SC_LEF ?= $(ECO_ABSTRACT_DIR)/$(PARTITION).lef

# The memories at the specification's power, as sign-off counts them
memory_power = $(if $(1),--memory-w $(word 1,$(1))=$(word 2,$(1)) $(call memory_power,$(wordlist 3,$(words $(1)),$(1))))
POWER_MEMORY := $(call memory_power,$(MACRO_POWER_W))

.PHONY: power power-baseline power-enables power-enables-all power-synth-enables power-selftest

power: power-baseline power-enables power-enables-all

# Split of both levels
# The script checks its inputs, and make does not build them, so that no
# layout or sign-off starts from here.
power-baseline:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(POWER_SC_RUN) --netlist $(POWER_SC_FINAL) --synth $(POWER_SC_SYNTH) \
		$(addprefix --lef ,$(POWER_LEFS)) $(POWER_MEMORY) \
		--registers $(POWER_DIR)/$(PARTITION)-$(ECO).registers.tsv > $(POWER_DIR)/$(PARTITION)-$(ECO).txt
	$(PYTHON) scripts/power_breakdown.py $(POWER_TOP_RUN) --netlist $(POWER_TOP_FINAL) --synth $(POWER_TOP_SYNTH) \
		$(addprefix --lef ,$(POWER_LEFS) $(POWER_SC_LEF)) $(POWER_MEMORY) --partition $(POWER_SC_RUN) \
		--registers $(POWER_DIR)/$(TOP)-$(ECO).registers.tsv > $(POWER_DIR)/$(TOP)-$(ECO).txt
	@tail -n 2 $(POWER_DIR)/$(PARTITION)-$(ECO).txt $(POWER_DIR)/$(TOP)-$(ECO).txt

# Bad input: the partition's instance table with its last line cut short,
# which the script must refuse
POWER_BAD := $(POWER_DIR)/bad/$(PARTITION)-$(ECO)

power-selftest:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	cp $(POWER_SC_RUN)/report.json $(POWER_BAD)/
	sed '$$s/\t[^\t]*$$//' $(POWER_SC_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	$(PYTHON) scripts/power_breakdown.py $(POWER_BAD) --netlist $(POWER_SC_FINAL) --synth $(POWER_SC_SYNTH) \
		$(addprefix --lef ,$(POWER_LEFS)) $(POWER_MEMORY) > $(POWER_BAD)/breakdown.txt 2> $(POWER_BAD)/error.txt; \
		test $$? -ne 0
	grep 'instances.tsv:[0-9]*: 5 fields, expected 6' $(POWER_BAD)/error.txt
	@echo "power-selftest: the cut table was refused"

# Enable activity on the workload
# A probe beside the testbench counts the rising edges at each gate's clock
# pin and gated output. The netlists are no prerequisites, as in netsim.mk.
POWER_WORKLOAD ?= +test=workload
POWER_VECTORS ?= tests/cases/vectors
POWER_BENCH := $(ECO_SRC)/rtl/rxcfg_pkg.sv $(ECO_SRC)/tb/models/fakeram_256x64.v \
	$(ECO_SRC)/tb/models/fakeram_32x46.v $(ECO_SRC)/tb/rxcfg_tb.sv

# enable_activity NAME, PARTITION NETLIST, TOP NETLIST[, REPORT OPTIONS]
define enable_activity
	@test -f $(2) && test -f $(3) || { echo "$(1): no netlist at $(2) or $(3)"; exit 1; }
	@rm -rf $(POWER_DIR)/$(1) && mkdir -p $(POWER_DIR)/$(1)
	@md5sum $(abspath $(2) $(3)) > $(POWER_DIR)/$(1)/inputs.txt
	$(PYTHON) scripts/enable_activity.py probe $(addprefix --lef ,$(POWER_LEFS)) \
		--netlist rxcfg_tb.dut.u_sc=$(2) --netlist rxcfg_tb.dut=$(3) --lef $(POWER_SC_LEF) \
		--probe $(POWER_DIR)/$(1)/probe.sv --gates $(POWER_DIR)/$(1)/gates.tsv
	cd $(POWER_DIR)/$(1) && { $(POPPY) sim -nospecify --threads $(POWER_THREADS) --top $(BENCH_TOP) --top enable_probe \
		$(foreach model,$(NETSIM_MODELS),-v $(abspath $(model))) \
		$(abspath $(POWER_BENCH) $(2) $(3)) probe.sv \
		$(POWER_WORKLOAD) +period_ns=$(CORE_PERIOD_NS) +vector_root=$(abspath $(POWER_VECTORS)) \
		> run.log 2>&1; echo $$? > status; }
	@test "$$(cat $(POWER_DIR)/$(1)/status)" = 0 && grep -q '^BENCH PASS' $(POWER_DIR)/$(1)/run.log \
		|| { tail -n 20 $(POWER_DIR)/$(1)/run.log; echo "$(1): the workload failed on the netlist"; exit 1; }
	$(PYTHON) scripts/enable_activity.py report --gates $(POWER_DIR)/$(1)/gates.tsv --log $(POWER_DIR)/$(1)/run.log \
		--registers $(PARTITION)=$(POWER_DIR)/$(PARTITION)-$(ECO).registers.tsv \
		--registers $(TOP)=$(POWER_DIR)/$(TOP)-$(ECO).registers.tsv --gate-uw $(POWER_GATE_UW) \
		--out $(POWER_DIR)/$(1)/registers.tsv $(4) > $(POWER_DIR)/$(1)/enables.txt
	@sed -n '/^Enable flip-flops by/,/^$$/p' $(POWER_DIR)/$(1)/enables.txt
endef

# Power of one gate: the partition's own gate (u_sc_clock_gate.u_icg, an
# ICGx1) in rxcfg-eco1, enabled through the workload. The kit gives ICGx4 the
# same clock-pin energy as ICGx1 within 1%.
POWER_GATE_UW ?= 1.35

# Release 1.2's netlists as synthesized
power-enables: power-baseline $(ECO_SRC)/applied $(NETSIM_MODELS)
	$(call enable_activity,enables,$(LP_BUILD)/$(PARTITION)/synth/synth.v,$(LP_BUILD)/$(TOP)/synth/synth.v)

# Every enable register gated
# Release 1.2's synthesis with one bit a gate and no exclusions. This netlist
# measures the registers that release 1.2 leaves ungated, and is never laid out.
POWER_ENABLES_BUILD := $(POWER_DIR)/all_enables_build
POWER_ENABLES_SETTINGS = BUILD=$(POWER_ENABLES_BUILD) SC_RTL="$(ECO_SC_RTL)" TOP_RTL="$(ECO_TOP_RTL)" \
	SYNTH_THREADS=$(POWER_THREADS) SYNTH_SCRIPT=tools/synth_gated.tcl SYNTH_SCRIPTS="tools/synth.tcl tools/synth_gated.tcl" \
	SYNTH_OPTIONS="-gate $(LP_GATE) -gate_min_bits 1 -gate_max_bits $(LP_GATE_MAX_BITS)"

power-synth-enables: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(POWER_ENABLES_SETTINGS) synth

power-enables-all: power-enables power-synth-enables
	$(call enable_activity,all_enables,$(POWER_ENABLES_BUILD)/$(PARTITION)/synth/synth.v,$(POWER_ENABLES_BUILD)/$(TOP)/synth/synth.v,--against $(POWER_DIR)/enables/registers.tsv --exceptions $(LP_GATE_EXCEPT))

# Split of release 1.2's sign-off runs, beside release 1.1's
.PHONY: power-lp
power-lp:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$(PARTITION)-lp --netlist $(LP_FINAL_SC).v \
		--synth $(LP_BUILD)/$(PARTITION)/synth/synth.v $(addprefix --lef ,$(POWER_LEFS)) $(POWER_MEMORY) \
		--registers $(POWER_DIR)/$(PARTITION)-lp.registers.tsv > $(POWER_DIR)/$(PARTITION)-lp.txt
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$(TOP)-lp --netlist $(LP_FINAL_TOP).v \
		--synth $(LP_BUILD)/$(TOP)/synth/synth.v $(addprefix --lef ,$(POWER_LEFS) $(LP_BUILD)/$(PARTITION)/abstract/$(PARTITION).lef) \
		$(POWER_MEMORY) --partition $(BUILD)/signoff/$(PARTITION)-lp \
		--registers $(POWER_DIR)/$(TOP)-lp.registers.tsv > $(POWER_DIR)/$(TOP)-lp.txt
	@tail -n 2 $(POWER_DIR)/$(PARTITION)-lp.txt $(POWER_DIR)/$(TOP)-lp.txt
