# Scan shift through every chain in Poppy, and flat timing of both levels in laypnr
# Include after tools/pnr.mk, whose LEF and Liberty lists these rules read.

POPPY ?= poppy
PNR ?= laypnr

# Scan shift simulation
# Point the netlists at build/<level>/final/*.v once the layout is finished.
SCAN_NETLIST_TOP ?= $(BUILD)/rxcfg/place/place.v
SCAN_NETLIST_SC ?= $(BUILD)/rxcfg_sc/place/place.v
SCAN_SIM_DIR ?= $(BUILD)/rxcfg/scan_sim
SCAN_THREADS ?= 1

SCAN_STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_STDCELL_RVT := $(wildcard $(SCAN_STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# The kit models RVT only, as in tools/netsim.mk. Layout netlists also hold
# taps, whose empty models the kit has in empty.v.
SCAN_COPIES := $(foreach vt,LVT SLVT,$(patsubst $(SCAN_STDCELL_DIR)/%,$(SCAN_SIM_DIR)/models/%, \
	$(subst _RVT_,_$(vt)_,$(SCAN_STDCELL_RVT)))) \
	$(SCAN_SIM_DIR)/models/empty_LVT.v $(SCAN_SIM_DIR)/models/empty_SLVT.v
SCAN_MODELS := $(SCAN_STDCELL_RVT) $(SCAN_STDCELL_DIR)/empty.v $(SCAN_COPIES)

$(SCAN_COPIES) &: $(SCAN_STDCELL_RVT) $(SCAN_STDCELL_DIR)/empty.v
	@mkdir -p $(SCAN_SIM_DIR)/models
	for model in $^; do \
		name=$(SCAN_SIM_DIR)/models/$$(basename $$model | sed 's/^empty\.v$$/empty_RVT.v/'); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $$(echo $$name | sed s/_RVT/_LVT/); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $$(echo $$name | sed s/_RVT/_SLVT/); \
	done

SCAN_SOURCES := tests/netlist/scan_shift_tb.sv tests/netlist/scan_chains.py

# scan_run NAME, TOP NETLIST, PARTITION NETLIST: leaves NAME/chains.txt, NAME/run.log and NAME/status
define scan_run
	@test -f $(2) && test -f $(3) || { echo "$(1): no netlist at $(2) or $(3)"; exit 1; }
	@rm -rf $(SCAN_SIM_DIR)/$(1) && mkdir -p $(SCAN_SIM_DIR)/$(1)
	$(PYTHON) tests/netlist/scan_chains.py --top $(2) --block $(3) \
		--models $(SCAN_MODELS) $(MACRO_MODELS) \
		--svh $(SCAN_SIM_DIR)/$(1)/scan_chains.svh --table $(SCAN_SIM_DIR)/$(1)/chains.txt
	cd $(SCAN_SIM_DIR)/$(1) && start=$$(date +%s) && \
	{ $(POPPY) sim -nospecify --threads $(SCAN_THREADS) --top scan_shift_tb \
		$(foreach model,$(SCAN_MODELS),-v $(abspath $(model))) +incdir+$(abspath $(SCAN_SIM_DIR)/$(1)) \
		$(abspath $(3) $(2) $(MACRO_MODELS) tests/netlist/scan_shift_tb.sv) > run.log 2>&1; \
		echo $$? > status; } && \
	echo "$(1): exit $$(cat status) after $$(( $$(date +%s) - start )) s"
	@grep -E '^chain|^ERROR|scan_shift: (PASS|FAIL)|error' $(SCAN_SIM_DIR)/$(1)/run.log | head -n 30 || true
endef

.PHONY: scan-sim scan-sim-selftest

# A run passes only when Poppy exits 0 and the bench prints its PASS line
scan-sim: $(SCAN_MODELS) $(MACRO_MODELS) $(SCAN_SOURCES)
	$(call scan_run,shift,$(SCAN_NETLIST_TOP),$(SCAN_NETLIST_SC))
	@test "$$(cat $(SCAN_SIM_DIR)/shift/status)" = 0 && grep -q 'scan_shift: PASS' $(SCAN_SIM_DIR)/shift/run.log

# Bad inputs. The first cuts the scan input of the 4000th scan flop of the
# partition. The second ties the test enable of the partition's clock gate
# low, the fault of finding R3, so the closed gate stops chains 0 to 9.
SCAN_CUT_SC := $(SCAN_SIM_DIR)/tampered/rxcfg_sc_cut.v
SCAN_GATED_TOP := $(SCAN_SIM_DIR)/tampered/rxcfg_gated.v

scan-sim-selftest: $(SCAN_MODELS) $(MACRO_MODELS) $(SCAN_SOURCES)
	@mkdir -p $(SCAN_SIM_DIR)/tampered
	awk '/^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]* / { flops++ } \
		flops == 4000 && !done && sub(/\.SI\([^)]*\)/, ".SI()") { done = 1 } \
		{ print } END { exit !done }' $(SCAN_NETLIST_SC) > $(SCAN_CUT_SC)
	awk '$$2 == "\\u_sc_clock_gate.u_icg" { inside = 1 } \
		inside && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { inside = 0; done++ } \
		{ print } END { exit done != 1 }' $(SCAN_NETLIST_TOP) > $(SCAN_GATED_TOP)
	$(call scan_run,selftest_cut,$(SCAN_NETLIST_TOP),$(SCAN_CUT_SC))
	@test "$$(cat $(SCAN_SIM_DIR)/selftest_cut/status)" != 0 \
		&& test "$$(grep -c 'broken in the netlist' $(SCAN_SIM_DIR)/selftest_cut/run.log)" = 1 \
		&& test "$$(grep -c '^chain' $(SCAN_SIM_DIR)/selftest_cut/run.log)" = 17
	@echo "selftest_cut: failed as expected"
	$(call scan_run,selftest_gated,$(SCAN_GATED_TOP),$(SCAN_NETLIST_SC))
	@test "$$(cat $(SCAN_SIM_DIR)/selftest_gated/status)" != 0 \
		&& test "$$(grep -c -E 'ERROR chain [0-9] .*unknown throughout' $(SCAN_SIM_DIR)/selftest_gated/run.log)" = 10 \
		&& test "$$(grep -c '^chain 1[0-7]:' $(SCAN_SIM_DIR)/selftest_gated/run.log)" = 8
	@echo "selftest_gated: failed as expected"

# Bad input of a gated partition: the test enable of every clock gate that
# synthesis put in tied low, while the gates' own enables are left to the
# logic. The partition's registers are unknown when the shift starts, so the
# gated flops take unknown clocks and chains 0 to 9 must fail, while chains
# 10 to 17 must pass. A partition netlist without clock gates fails here, as
# there is nothing to tie.
SCAN_SHUT_SC := $(SCAN_SIM_DIR)/tampered/rxcfg_sc_gates_shut.v

.PHONY: scan-sim-selftest-gates
scan-sim-selftest-gates: $(SCAN_MODELS) $(MACRO_MODELS) $(SCAN_SOURCES)
	@mkdir -p $(SCAN_SIM_DIR)/tampered
	awk '$$1 ~ /^ICG[A-Za-z0-9]*_ASAP7_75t_/ { inside = 1; gates++ } \
		inside && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { tied++ } \
		inside && /\);/ { inside = 0 } \
		{ print } \
		END { print "$(SCAN_NETLIST_SC): " gates + 0 " clock gates, " tied + 0 " tied low" > "/dev/stderr"; \
			exit gates == 0 || tied != gates }' $(SCAN_NETLIST_SC) > $(SCAN_SHUT_SC)
	$(call scan_run,selftest_gates,$(SCAN_NETLIST_TOP),$(SCAN_SHUT_SC))
	@test "$$(cat $(SCAN_SIM_DIR)/selftest_gates/status)" != 0 \
		&& test "$$(grep -c -E '^ERROR chain [0-9] ' $(SCAN_SIM_DIR)/selftest_gates/run.log)" = 10 \
		&& test "$$(grep -c '^chain 1[0-7]:' $(SCAN_SIM_DIR)/selftest_gates/run.log)" = 8
	@echo "selftest_gates: failed as expected"

# Flat timing
# Until the layout is finished the rules read the placed netlists, with wire
# parasitics estimated from each level's placed DEF. For the final netlists set
# FLAT_NETLIST_TOP, FLAT_NETLIST_SC and the four FLAT_SPEF_* to the routed
# results and FLAT_CLOCK_TREE_BUILT to 1. As in tools/netsim.mk, no layout file
# is a prerequisite, so that these rules never start a layout stage, and every
# call runs afresh.
FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES := func func_sc_off scan_shift bist
FLAT_CORNERS := slow fast
FLAT_NETLIST_TOP ?= $(BUILD)/rxcfg/place/place.v
FLAT_NETLIST_SC ?= $(BUILD)/rxcfg_sc/place/place.v
FLAT_DEF_TOP ?= $(BUILD)/rxcfg/place/place.def
FLAT_DEF_SC ?= $(BUILD)/rxcfg_sc/place/place.def
FLAT_ESTIMATE_TOP := $(FLAT_DIR)/rxcfg/estimated.spef
FLAT_ESTIMATE_SC := $(FLAT_DIR)/rxcfg_sc/estimated.spef
FLAT_SPEF_TOP_slow ?= $(FLAT_ESTIMATE_TOP)
FLAT_SPEF_TOP_fast ?= $(FLAT_ESTIMATE_TOP)
FLAT_SPEF_SC_slow ?= $(FLAT_ESTIMATE_SC)
FLAT_SPEF_SC_fast ?= $(FLAT_ESTIMATE_SC)
FLAT_CLOCK_TREE_BUILT ?= 0
FLAT_LIBS_slow = $(LIB_FILES_SLOW)
FLAT_LIBS_fast = $(LIB_FILES_FAST)

# The partition's constraints of each mode; with the domain off it stays in func
FLAT_SC_SDC_func := $(SDC_DIR)/rxcfg_sc_func.sdc
FLAT_SC_SDC_func_sc_off := $(SDC_DIR)/rxcfg_sc_func.sdc
FLAT_SC_SDC_scan_shift := $(SDC_DIR)/rxcfg_sc_scan_shift.sdc
FLAT_SC_SDC_bist := $(SDC_DIR)/rxcfg_sc_bist.sdc

# estimate DEF, SPEF, LEFS: one level's wire parasitics, estimated from its placement
define flat_estimate
	@test -f $(1) || { echo "no placed layout at $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	DEF_FILE=$(1) SPEF_FILE=$(2) ADDITIONAL_LEFS="$(3)" ADDITIONAL_LIBS="$(MACRO_LIBS)" \
	  $(PNR) -threads 1 -exit flow/common/placed_parasitics.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
	@grep -h '^Result' $(basename $(2)).log
endef

# Budgets counted from the mean clock arrival since release 1.3. Release 1.2's
# script stays in flow/common, whose content every layout stage's stamp covers.
FLAT_SCRIPT ?= flow/sta/flat_timing.tcl

# flat_command MODE, CORNER, TOP SDC, OUTPUT FOLDER: one mode at one corner
define flat_command
( mkdir -p $(4) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT_DIR=$(4) \
	  FLAT_TOP=$(TOP) FLAT_INSTANCE=u_sc FLAT_BLOCK_SDC=$(FLAT_SC_SDC_$(1)) \
	  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_MACRO_LIBS="$(MACRO_LIBS)" \
	  FLAT_TOP_NETLIST=$(FLAT_NETLIST_TOP) FLAT_BLOCK_NETLIST=$(FLAT_NETLIST_SC) \
	  FLAT_TOP_SPEF=$(FLAT_SPEF_TOP_$(2)) FLAT_BLOCK_SPEF=$(FLAT_SPEF_SC_$(2)) \
	  FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
	  $(PNR) -threads 1 -exit $(FLAT_SCRIPT) > $(4)/flat.log 2>&1 )
endef

define flat_session
	@echo "flat timing: $(1) at $(2)"
	@$(call flat_command,$(1),$(2),$(3),$(4)) || { grep -E '^Error|ERROR' $(4)/flat.log | head -5; exit 1; }
	@grep -h '^Result' $(4)/flat.log
endef

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

.PHONY: flat-timing flat-estimate flat-timing-selftest $(FLAT_SESSIONS)

flat-timing: $(FLAT_SESSIONS)
	{ echo "Flat timing of $(FLAT_NETLIST_TOP) with $(FLAT_NETLIST_SC) as u_sc"; \
	  echo "Parasitics$(foreach corner,$(FLAT_CORNERS), $(corner): $(FLAT_SPEF_TOP_$(corner)) $(FLAT_SPEF_SC_$(corner)))"; \
	  echo; for session in $(FLAT_MODES:%=$(FLAT_DIR)/%); do \
	    grep -h ' setup .* hold ' $$session/slow/summary.txt $$session/fast/summary.txt; done; \
	  echo; for session in $(FLAT_MODES:%=$(FLAT_DIR)/%); do \
	    grep -h -v ' setup .* hold ' $$session/slow/summary.txt $$session/fast/summary.txt; done; \
	} > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt

# Only the estimated parasitics are made here; a routed SPEF must exist
flat-estimate:
ifeq ($(FLAT_SPEF_SC_slow),$(FLAT_ESTIMATE_SC))
	$(call flat_estimate,$(FLAT_DEF_SC),$(FLAT_ESTIMATE_SC),$(MACRO_LEFS))
endif
ifeq ($(FLAT_SPEF_TOP_slow),$(FLAT_ESTIMATE_TOP))
	$(call flat_estimate,$(FLAT_DEF_TOP),$(FLAT_ESTIMATE_TOP),$(MACRO_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef)
endif

$(FLAT_SESSIONS): flat-estimate
	$(call flat_session,$(word 2,$(subst -, ,$@)),$(word 3,$(subst -, ,$@)),$(SDC_DIR)/$(TOP)_$(word 2,$(subst -, ,$@)).sdc,$(FLAT_DIR)/$(word 2,$(subst -, ,$@))/$(word 3,$(subst -, ,$@)))

# Bad inputs: a mode without constraints, a corner without its libraries,
# constraints that name a port the design does not have, and a port budget
# counted from a clock pin other than the register nearest the mean arrival
FLAT_SELFTEST := $(FLAT_DIR)/selftest

flat-timing-selftest: flat-estimate
	! $(call flat_command,func,slow,$(SDC_DIR)/$(TOP)_no_such_mode.sdc,$(FLAT_SELFTEST)/unreadable)
	grep -q 'no constraints at' $(FLAT_SELFTEST)/unreadable/flat.log
	! $(call flat_command,func,fast,$(SDC_DIR)/$(TOP)_func.sdc,$(FLAT_SELFTEST)/no_library)
	grep -q 'library .* of corner fast is missing' $(FLAT_SELFTEST)/no_library/flat.log
	printf 'source %s\nset_input_delay -clock clk_core 0 [get_ports no_such_port]\n' \
	  $(abspath $(SDC_DIR)/$(TOP)_func.sdc) > $(FLAT_SELFTEST)/bad_command.sdc
	! $(call flat_command,func,slow,$(FLAT_SELFTEST)/bad_command.sdc,$(FLAT_SELFTEST)/bad_command)
	grep -q 'mode func: .*no_such_port' $(FLAT_SELFTEST)/bad_command/flat.log
	printf 'source %s\nset_output_delay -clock clk_core -reference_pin [get_pins u_sc_clock_gate.u_icg/CLK] -add_delay 0 [get_ports grant_ready]\n' \
	  $(abspath $(SDC_DIR)/$(TOP)_func.sdc) > $(FLAT_SELFTEST)/other_reference.sdc
	! $(call flat_command,func,slow,$(FLAT_SELFTEST)/other_reference.sdc,$(FLAT_SELFTEST)/other_reference)
	grep -q 'mode func: .*set_output_delay: reference pin u_sc_clock_gate.u_icg/CLK is not the register nearest' \
	  $(FLAT_SELFTEST)/other_reference/flat.log
	@echo "flat-timing-selftest: every bad input failed as expected"

# The fast corner's sequential RVT library is named wrongly
flat-timing-selftest: FLAT_LIBS_fast = $(LIB_FILES_FAST:%_SEQ_RVT_FF_nldm_220123.lib=%_SEQ_RVT_FF_missing.lib)
