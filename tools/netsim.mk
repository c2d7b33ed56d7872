# Netlist simulations in Poppy, outside sign-off: make netsim
# Point NETLIST_TOP and NETLIST_SC at the final netlists to rerun them after layout.

POPPY ?= poppy
NETLIST_TOP ?= $(BUILD)/rxcfg/synth/synth.v
NETLIST_SC ?= $(BUILD)/rxcfg_sc/synth/synth.v
NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_THREADS ?= 1
NETSIM_VECTORS ?= tests/cases/vectors/workload

# The workload set as it stood before the LDPC bus took the TB header words.
# Netlists built before that change run against it, and for netlists built
# after it, it is the bad input of the LDPC format self-test.
NETSIM_OLD_COMMIT := 809f3ce
NETSIM_OLD_VECTORS := $(NETSIM_DIR)/vectors-$(NETSIM_OLD_COMMIT)/tests/cases/vectors/workload
NETSIM_OTHER_VECTORS ?= $(NETSIM_OLD_VECTORS)

# Macro planted by the fault run, and the BIST_RESULT bit it must set
NETSIM_FAULT ?= g_lane[1].u_lane.u_bank.g_macros[1].u_desc
NETSIM_FAULT_LANE ?= 2
NETSIM_FAULT_BIT ?= 3

STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_RVT := $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# The kit has models for RVT only. The other flavours are the same logic, so
# their models are the RVT files with the cell names changed.
NETSIM_MODELS := $(STDCELL_RVT) \
	$(patsubst $(STDCELL_DIR)/%,$(NETSIM_DIR)/models/%,$(subst _RVT_,_LVT_,$(STDCELL_RVT))) \
	$(patsubst $(STDCELL_DIR)/%,$(NETSIM_DIR)/models/%,$(subst _RVT_,_SLVT_,$(STDCELL_RVT)))

# Tap, fill and decap cells of a final netlist have no function, and the kit's
# empty modules name them in RVT only
NETSIM_MODELS += $(NETSIM_DIR)/models/physical_cells.v

$(NETSIM_DIR)/models/physical_cells.v: $(STDCELL_DIR)/empty.v
	@mkdir -p $(dir $@)
	{ cat $<; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' $<; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $<; } > $@

$(filter-out %/physical_cells.v,$(filter $(NETSIM_DIR)/%,$(NETSIM_MODELS))) &: $(STDCELL_RVT)
	@mkdir -p $(NETSIM_DIR)/models
	for model in $^; do \
		name=$(NETSIM_DIR)/models/$$(basename $$model); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $$(echo $$name | sed s/_RVT_/_LVT_/); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $$(echo $$name | sed s/_RVT_/_SLVT_/); \
	done

# The netlists are no prerequisites, so that a layout netlist is never rebuilt
# from here, and what is read from them is written again at every run.
#
# Register, clock gate and macro instances of the partition, which the clamp
# bench sets unknown at power-down. A clock gate holds its enable in a latch,
# which loses its value with the rail like a flip-flop.
define partition_state
	awk 'BEGIN { print "// Written from $(1) by tools/netsim.mk"; \
			print "task automatic lose_partition_state(logic level);" } \
		$$3 ~ /^\(/ && $$1 ~ /^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_/ { \
			registers++; print "  `PARTITION." $$2 " .notifier = level;" } \
		$$3 ~ /^\(/ && $$1 ~ /^ICG[A-Za-z0-9]*_ASAP7_75t_/ { \
			gates++; print "  `PARTITION." $$2 " .notifier = level;" } \
		$$3 ~ /^\(/ && $$1 ~ /^fakeram_/ { \
			macros++; print "  `PARTITION." $$2 " .rd_out = \047x;"; \
			print "  for (int i = 0; i < $$size(`PARTITION." $$2 " .mem); i++)"; \
			print "    `PARTITION." $$2 " .mem[i] = \047x;" } \
		END { print "endtask"; \
			print "localparam int PARTITION_REGISTERS = " registers + 0 ";"; \
			print "localparam int PARTITION_CLOCK_GATES = " gates + 0 ";"; \
			print "localparam int PARTITION_MACROS = " macros + 0 ";" }' $(1) > $(2)
endef

# Clamp gates of the top, found by instance name. An unknown output counts
# only while the gate clamps (B not 1); an open gate passes what the partition
# drives, and the harness checks the top's outputs for that.
define clamp_gates
	awk 'BEGIN { print "// Written from $(1) by tools/netsim.mk"; \
			print "function automatic void clamp_unknowns(output int inputs, output int outputs);"; \
			print "  inputs = 0;"; print "  outputs = 0;" } \
		$$3 ~ /^\(/ && $$2 ~ /^\\u_clamp_/ { \
			gates++; print "  inputs += $$isunknown(`TOP." $$2 " .A);"; \
			print "  outputs += $$isunknown(`TOP." $$2 " .Y) && (`TOP." $$2 " .B !== 1\047b1);" } \
		END { print "endfunction"; print "localparam int CLAMP_GATES = " gates + 0 ";" }' $(1) > $(2)
endef

NETSIM_SOURCES := $(MACRO_MODELS) rtl/rxcfg_pkg.sv tests/netlist/netlist_harness.sv

# netsim_run BENCH, NAME, PLUSARGS, TOP NETLIST, VECTORS: leaves NAME/run.log,
# NAME/status and NAME/inputs.txt
define netsim_run
	@test -f $(NETLIST_SC) && test -f $(4) || { echo "$(2): no netlist at $(NETLIST_SC) or $(4)"; exit 1; }
	@rm -rf $(NETSIM_DIR)/$(2) && mkdir -p $(NETSIM_DIR)/$(2)
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- tests/netlist tb/models rtl/rxcfg_pkg.sv || echo ' with local changes')"; \
		echo "vectors $(abspath $(5))"; md5sum $(abspath $(NETLIST_SC) $(4)); } > $(NETSIM_DIR)/$(2)/inputs.txt
	@$(call partition_state,$(NETLIST_SC),$(NETSIM_DIR)/$(2)/partition_state.svh)
	@$(call clamp_gates,$(4),$(NETSIM_DIR)/$(2)/clamp_gates.svh)
	cd $(NETSIM_DIR)/$(2) && start=$$(date +%s) && \
	{ $(POPPY) sim -nospecify --threads $(NETSIM_THREADS) --top $(1) \
		$(foreach model,$(NETSIM_MODELS),-v $(abspath $(model))) +incdir+$(abspath $(NETSIM_DIR)/$(2)) \
		$(abspath $(NETLIST_SC) $(4) $(NETSIM_SOURCES) tests/netlist/$(1).sv) \
		+vectors=$(abspath $(5)) $(3) > run.log 2>&1; echo $$? > status; } && \
	echo "$(2): exit $$(cat status) after $$(( $$(date +%s) - start )) s"
	@grep -E ': (PASS|FAIL)|^ERROR|^FATAL' $(NETSIM_DIR)/$(2)/run.log | head -n 12 || true
endef

# A run passes only when Poppy exits 0 and the bench prints its PASS line.
define netsim
	$(call netsim_run,$(1),$(2),$(3),$(NETLIST_TOP),$(NETSIM_VECTORS))
	@test "$$(cat $(NETSIM_DIR)/$(2)/status)" = 0 && grep -q ': PASS' $(NETSIM_DIR)/$(2)/run.log
endef

# A check is trusted once it has been seen to fail on a bad input. These runs
# pass when the bench fails with the expected message, not on any other error.
define expect_failure
	$(call netsim_run,$(1),$(2),$(3),$(4),$(or $(6),$(NETSIM_VECTORS)))
	@test "$$(cat $(NETSIM_DIR)/$(2)/status)" != 0 && grep -q ': FAIL' $(NETSIM_DIR)/$(2)/run.log \
		&& grep -q -E '$(5)' $(NETSIM_DIR)/$(2)/run.log
	@echo "$(2): failed as expected"
endef

.PHONY: netsim netsim-reset netsim-clamp netsim-bist netsim-bist-fault netsim-selftest netsim-figures \
	netsim-old-vectors

netsim: netsim-reset netsim-clamp netsim-bist netsim-bist-fault

# The old set is extracted on demand when a run names it
NETSIM_VECTOR_FILES := $(if $(filter $(NETSIM_OLD_VECTORS),$(NETSIM_VECTORS)),$(NETSIM_OLD_VECTORS)/count.memh)

netsim-reset: $(NETSIM_MODELS) $(NETSIM_SOURCES) $(NETSIM_VECTOR_FILES) tests/netlist/reset_x_tb.sv
	$(call netsim,reset_x_tb,reset_x)

netsim-clamp: $(NETSIM_MODELS) $(NETSIM_SOURCES) $(NETSIM_VECTOR_FILES) tests/netlist/clamp_x_tb.sv
	$(call netsim,clamp_x_tb,clamp_x)

netsim-bist: $(NETSIM_MODELS) $(NETSIM_SOURCES) $(NETSIM_VECTOR_FILES) tests/netlist/bist_tb.sv
	$(call netsim,bist_tb,bist)

# The planted fault must be found in exactly one macro, and in no other
netsim-bist-fault: $(NETSIM_MODELS) $(NETSIM_SOURCES) $(NETSIM_VECTOR_FILES) tests/netlist/bist_tb.sv
	$(call netsim,bist_tb,bist_fault,'+sram_fault=$(NETSIM_FAULT)' \
		+fault_lane=$(NETSIM_FAULT_LANE) +fault_bit=$(NETSIM_FAULT_BIT))
	test "$$(grep -c 'stuck at 1' $(NETSIM_DIR)/bist_fault/run.log)" -eq 1

$(NETSIM_OLD_VECTORS)/count.memh:
	@mkdir -p $(NETSIM_DIR)/vectors-$(NETSIM_OLD_COMMIT)
	git archive $(NETSIM_OLD_COMMIT) tests/cases/vectors/workload | tar -x -C $(NETSIM_DIR)/vectors-$(NETSIM_OLD_COMMIT)

netsim-old-vectors: $(NETSIM_OLD_VECTORS)/count.memh

# Figures of the last runs, as the run records quote them
netsim-figures:
	$(PYTHON) scripts/netsim_figures.py $(NETSIM_DIR)

# Bad inputs: a top netlist with one clamp gate's enable tied open, a core reset
# that never comes, a planted fault that the bench is not told of, and vectors
# of the other LDPC format
NETSIM_TAMPERED := $(NETSIM_DIR)/tampered/rxcfg.v

define tamper_clamp
	@mkdir -p $(dir $(NETSIM_TAMPERED))
	awk '$$2 == "\\u_clamp_dmap.g_bit[5].u_and" { inside = 1; found++; text = "" } \
		inside { text = text $$0; if ($$0 !~ /\);/) next; \
			match(text, /\.A\([^)]*\)/); input = substr(text, RSTART, RLENGTH); \
			match(text, /\.Y\([^)]*\)/); output = substr(text, RSTART, RLENGTH); \
			print "  AND2x2_ASAP7_75t_R \\u_clamp_dmap.g_bit[5].u_and  (" output ", " input ", .B(1'\''b1));"; \
			inside = 0; next } \
		{ print } \
		END { exit found != 1 }' $(NETLIST_TOP) > $(NETSIM_TAMPERED)
	-diff $(NETLIST_TOP) $(NETSIM_TAMPERED)
endef

netsim-selftest: $(NETSIM_MODELS) $(NETSIM_SOURCES) $(wildcard tests/netlist/*_tb.sv) \
		$(if $(filter $(NETSIM_OLD_VECTORS),$(NETSIM_VECTORS) $(NETSIM_OTHER_VECTORS)),$(NETSIM_OLD_VECTORS)/count.memh)
	$(call tamper_clamp)
	$(call expect_failure,clamp_x_tb,selftest_clamp,,$(NETSIM_TAMPERED),unknown on dmap_data\(lane 1\))
	$(call expect_failure,reset_x_tb,selftest_reset,+skip_core_reset,$(NETLIST_TOP),unknown on)
	$(call expect_failure,bist_tb,selftest_bist,'+sram_fault=$(NETSIM_FAULT)',$(NETLIST_TOP),BIST_RESULT of lane $(NETSIM_FAULT_LANE))
	$(call expect_failure,clamp_x_tb,selftest_format,,$(NETLIST_TOP),LDPC word 1 (9|10) cycles after the strobe,$(NETSIM_OTHER_VECTORS))
