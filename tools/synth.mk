# Synthesis (gatesyn), simulation (Poppy) and equivalence (eqcheck) rules, included by the Makefile

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium

# The synthesis script and its own options. Release 1.2 takes
# tools/synth_gated.tcl, which adds clock gating to the release's script, and
# its options; both are empty for the releases before it. SYNTH_SCRIPTS are
# the files whose content the synthesis stamps hold, and EQUIV_HINTS the
# folder of the synthesis run that the equivalence jobs take as hints.
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_SCRIPTS ?= tools/synth.tcl
SYNTH_OPTIONS ?=
EQUIV_HINTS ?= stages
EQUIV_OPTIONS ?=

empty :=
space := $(empty) $(empty)
comma := ,

# Slow corner, in the threshold flavours that synthesis may mix
SYNTH_VT ?= RVT LVT
ASAP7 := $(FLOW_HOME)/platforms/asap7
VT_LETTER_RVT := R
VT_LETTER_LVT := L
VT_LETTER_SLVT := SL
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(VT_LETTER_$(vt))_1x_220121a.lef)

# synthesize LEVEL, SDC, FILES, BLACK BOXES[, FOLDER]
# A constraint that gatesyn cannot apply is only a warning there (SDC-002), so the
# log is searched for it and the netlist is withdrawn. The folder is the level's
# synth/ unless given.
define synthesize
	@mkdir -p $(or $(5),$(BUILD)/$(1)/synth)
	$(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_OPTIONS) -top $(1) -out $(or $(5),$(BUILD)/$(1)/synth) -sdc $(2) \
		-files "$(3)" -blackbox "$(4)" -libs "$(SYNTH_LIBS)" -macro_libs "$(MACRO_LIBS)" \
		-lefs "$(SYNTH_LEFS)" -rc $(ASAP7)/setRC.tcl -threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
		> $(or $(5),$(BUILD)/$(1)/synth)/synth.log 2>&1 \
		|| { tail -n 30 $(or $(5),$(BUILD)/$(1)/synth)/synth.log; rm -f $@; exit 1; }
	@if grep -n 'SDC-002\|ERROR' $(or $(5),$(BUILD)/$(1)/synth)/synth.log; then \
		echo "$(1): constraints not applied, see $(or $(5),$(BUILD)/$(1)/synth)/synth.log"; rm -f $@; exit 1; fi
	@grep 'FLOW-040\|rxcfg:\|synth.tcl:' $(or $(5),$(BUILD)/$(1)/synth)/synth.log
	@cat $(or $(5),$(BUILD)/$(1)/synth)/summary.txt
endef

# The netlist is the same at any thread count, so the stamps leave it out
SYNTH_SETTINGS = $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_EFFORT)$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS))

$(BUILD)/rxcfg_sc/synth/synth.v: $(MACRO_LIBS) \
    $$(call stamp,rxcfg_sc.synth,$(SYNTH_SCRIPTS) $(SC_RTL) $(SC_SDC_FILES),$$(SYNTH_SETTINGS))
	$(call synthesize,rxcfg_sc,$(SDC_DIR)/rxcfg_sc_func.sdc,$(SC_RTL),)

$(BUILD)/rxcfg/synth/synth.v: $(MACRO_LIBS) \
    $$(call stamp,rxcfg.synth,$(SYNTH_SCRIPTS) $(TOP_RTL) $(TOP_SDC_FILES),$$(SYNTH_SETTINGS))
	$(call synthesize,rxcfg,$(SDC_DIR)/rxcfg_func.sdc,$(TOP_RTL),rxcfg_sc)

# Simulation of the testbench on the RTL, one run: make sim RUN='+test=basic'
# The clamps and the clock gate are kit cells, whose models come from the platform.
KIT_MODELS := $(ASAP7)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sim
sim:
	$(POPPY) sim --top $(BENCH_TOP) $(foreach model,$(KIT_MODELS),-v $(model)) \
		$(TOP_RTL) $(MACRO_MODELS) $(BENCH_FILES) $(RUN) +period_ns=$(CORE_PERIOD_NS)

# Equivalence of each level's netlist with its RTL
# eqcheck refuses paths through links and inputs beside its job, so it runs in the
# real build folder with its inputs one folder below.
# equivalence LEVEL, FILES, BLACK BOXES, CLOCKS
define equivalence
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
		$(foreach box,$(3),--blackbox $(box)) --findings $(BUILD)/$(1)/equiv/findings.txt \
		-o $(BUILD)/$(1)/equiv/in/ref.v $(2) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/synth/$(EQUIV_HINTS) $(BUILD)/$(1)/equiv/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(abspath $(SYNTH_LIBS) $(MACRO_LIBS))))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(4)))]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		$(if $(EQUIV_OPTIONS),"$(EQUIV_OPTIONS)") \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		> $(BUILD)/$(1)/equiv/job.yaml
	cd $(realpath $(BUILD))/$(1)/equiv && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -n 20 eqcheck.log; exit 1; }
	@tail -n 3 $(BUILD)/$(1)/equiv/eqcheck.log
endef

.PHONY: equiv-sc equiv-top
equiv-sc: $(BUILD)/rxcfg_sc/synth/synth.v
	$(call equivalence,rxcfg_sc,$(SC_RTL),,clk_core)

equiv-top: $(BUILD)/rxcfg/synth/synth.v
	$(call equivalence,rxcfg,$(TOP_RTL),rxcfg_sc,clk_core clk_cfg)

# Equivalence of each level's final netlist with its RTL
# The layout swaps in scan flip-flops and stitches the chains, so the functional
# comparison holds the scan controls at 0 and takes scan_out off both sides.
# eqcheck drops fill and tap cells, which have no pins. The partition has one
# clock and keeps the control rule, while the top needs it off for its two.
FINAL_EQUIV_THREADS ?= 4
FINAL_EQUIV_WALL_S ?= 1800

rxcfg_sc_FINAL_NETLIST = $(BUILD)/rxcfg_sc/final/rxcfg_sc.v
rxcfg_sc_RTL = $(SC_RTL)
rxcfg_sc_BOXES =
rxcfg_sc_CLOCKS = clk_core
rxcfg_sc_HELD = {scan_en: 0}
rxcfg_sc_CONTROL_RULE = on

rxcfg_FINAL_NETLIST = $(BUILD)/rxcfg/final/rxcfg.v
rxcfg_RTL = $(TOP_RTL)
rxcfg_BOXES = rxcfg_sc
rxcfg_CLOCKS = clk_core clk_cfg
rxcfg_HELD = {scan_en: 0, test_mode: 0}
rxcfg_CONTROL_RULE = off

# final_equivalence LEVEL, NETLIST, FOLDER BELOW THE LEVEL, EXPECTED EXIT
# The final netlist is checked for, not made, since the layout runs apart.
define final_equivalence
	@test -s $(2) || { echo "$(1): no final netlist $(2), run the layout first"; exit 1; }
	@rm -rf $(addprefix $(BUILD)/$(1)/$(3)/,in job.yaml eqcheck.log exit_code report.json)
	@mkdir -p $(BUILD)/$(1)/$(3)/in

	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
		$(foreach box,$($(1)_BOXES),--blackbox $(box)) --remove-port scan_out \
		--findings $(BUILD)/$(1)/$(3)/findings.txt -o $(BUILD)/$(1)/$(3)/in/ref.v $($(1)_RTL) \
		> $(BUILD)/$(1)/$(3)/ref.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/$(3)/ref.log; exit 1; }

	sed -e '/^module/,/);/{/^ *scan_out,$$/d}' \
		-e 's/^ *output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' \
		$(2) > $(BUILD)/$(1)/$(3)/in/net.v
	@if grep -q '^ *output.* scan_out;' $(BUILD)/$(1)/$(3)/in/net.v \
		|| sed -n '/^module/,/);/p' $(BUILD)/$(1)/$(3)/in/net.v | grep -qw scan_out; then \
		echo "$(1): scan_out is still a port of $(BUILD)/$(1)/$(3)/in/net.v"; exit 1; fi
	cp -r $(or $($(1)_SYNTH_DIR),$(BUILD)/$(1)/synth)/$(EQUIV_HINTS) $(BUILD)/$(1)/$(3)/in/stages

	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(abspath $(LIB_FILES_SLOW) $(MACRO_LIBS))))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$($(1)_CLOCKS)))]" \
		"control_rule: $($(1)_CONTROL_RULE)" \
		"constants: $($(1)_HELD)" \
		"hints: ['in/stages']" \
		$(if $(EQUIV_OPTIONS),"$(EQUIV_OPTIONS)") \
		"threads: $(FINAL_EQUIV_THREADS)" \
		"budget_wall_s: $(FINAL_EQUIV_WALL_S)" \
		"report_json: report.json" \
		> $(BUILD)/$(1)/$(3)/job.yaml

	cd $(realpath $(BUILD))/$(1)/$(3) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
	@tail -n 1 $(BUILD)/$(1)/$(3)/eqcheck.log
	@test "$$(cat $(BUILD)/$(1)/$(3)/exit_code)" = $(4) || { tail -n 20 $(BUILD)/$(1)/$(3)/eqcheck.log; \
		echo "$(1): eqcheck exit $$(cat $(BUILD)/$(1)/$(3)/exit_code), expected $(4)"; exit 1; }
endef

.PHONY: equiv-final equiv-final-sc equiv-final-top equiv-final-selftest
equiv-final: equiv-final-sc equiv-final-top

equiv-final-sc:
	$(call final_equivalence,rxcfg_sc,$(rxcfg_sc_FINAL_NETLIST),equiv_final,0)

equiv-final-top:
	$(call final_equivalence,rxcfg,$(rxcfg_FINAL_NETLIST),equiv_final,0)

# Bad input: the partition's final netlist with its first AND2 made an OR2,
# which must end as not equivalent (1) and not as no answer
FINAL_EQUIV_BAD := $(BUILD)/rxcfg_sc/equiv_final/bad/rxcfg_sc.v

equiv-final-selftest:
	@test -s $(rxcfg_sc_FINAL_NETLIST) || { echo "no final netlist $(rxcfg_sc_FINAL_NETLIST), run the layout first"; exit 1; }
	@mkdir -p $(dir $(FINAL_EQUIV_BAD))
	sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(rxcfg_sc_FINAL_NETLIST) > $(FINAL_EQUIV_BAD)
	diff $(rxcfg_sc_FINAL_NETLIST) $(FINAL_EQUIV_BAD); test $$? -eq 1
	$(call final_equivalence,rxcfg_sc,$(FINAL_EQUIV_BAD),equiv_final/bad,1)
