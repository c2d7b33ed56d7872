# Grant link across a core reset with skewed reset synchronizers, in Poppy on the whole top. Included after grade.mk.

SKEW_DIR := $(BUILD)/reset_skew
SKEW_BAD := $(SKEW_DIR)/bad
SKEW_BENCH := tests/reset_skew/rxcfg_reset_skew_tb.sv
SKEW_THREADS ?= 2
SKEW_PERIOD_NS ?= $(GRADE_PERIOD_NS)
SKEW_OPTIONS ?=

# reset_skew NAME, RTL FOLDER
# The exit code is kept in status for the rule to judge, since the bad inputs
# must fail.
define reset_skew
	@mkdir -p $(SKEW_DIR)/$(1)
	$(POPPY) sim --timescale 1ns/100fs --threads $(SKEW_THREADS) --top rxcfg_reset_skew_tb \
		$(foreach model,$(KIT_MODELS),-v $(model)) $(patsubst rtl/%,$(2)/%,$(TOP_RTL)) \
		$(MACROS:%=$(GRADE_SRC)/tb/models/%.v) $(SKEW_BENCH) +period_ns=$(SKEW_PERIOD_NS) $(SKEW_OPTIONS) \
		> $(SKEW_DIR)/$(1)/run.log 2>&1; echo $$? > $(SKEW_DIR)/$(1)/status
	@grep -v '^PASS ' $(SKEW_DIR)/$(1)/run.log
endef

# skew_copy NAME: a fresh copy of the grade's RTL to change one file of
define skew_copy
	@rm -rf $(SKEW_BAD)/$(1) && mkdir -p $(SKEW_BAD)/$(1)
	cp -r $(GRADE_SRC)/rtl $(SKEW_BAD)/$(1)/
endef

.PHONY: grade-reset-skew grade-reset-skew-bad

# The grade's RTL at 833 ps
grade-reset-skew: $(GRADE_SRC)/applied
	$(call reset_skew,grade,$(GRADE_SRC)/rtl)
	@if grep -q 'ProcAssertFail' $(SKEW_DIR)/grade/run.log; then \
		echo "grade-reset-skew: an assertion of the RTL failed, see $(SKEW_DIR)/grade/run.log"; exit 1; fi
	@test "$$(cat $(SKEW_DIR)/grade/status)" = 0 && grep -q '^RESET SKEW PASS (' $(SKEW_DIR)/grade/run.log \
		|| { echo "grade-reset-skew: the grant link fails across a core reset at $(SKEW_PERIOD_NS) ns"; exit 1; }

# Bad inputs, each the grade's RTL with one change, and the line it must fail with:
# late   the ingress's port reset two cycles behind its synchronizer, so a record
#        is taken at r4, where the logic captures reset
# east   the east valids without reset, so a beat leaves after the logic reset
# queue  the lane queues without reset, so grants cut by the reset are counted
#        as dropped after it
# ready  the link register set again at once after the port reset, as before the
#        fix, so a two-cycle reset that the core's synchronizer takes a cycle
#        late lets a record in at s3
grade-reset-skew-bad: $(GRADE_SRC)/applied
	$(call skew_copy,late)
	sed -e 's/\.q(port_rst_n)/.q(port_rst_early)/' \
		-e 's/^  logic port_rst_n;$$/  logic port_rst_n;\n  logic port_rst_early;\n  logic [1:0] port_rst_delay;\n\n  always_ff @(posedge clk) port_rst_delay <= {port_rst_delay[0], port_rst_early};\n  assign port_rst_n = port_rst_delay[1];/' \
		$(GRADE_SRC)/rtl/rxcfg_ingress.sv > $(SKEW_BAD)/late/rtl/rxcfg_ingress.sv
	test $$(grep -c 'port_rst_early\|port_rst_delay' $(SKEW_BAD)/late/rtl/rxcfg_ingress.sv) = 5
	$(call reset_skew,bad/late,$(SKEW_BAD)/late/rtl)
	test "$$(cat $(SKEW_DIR)/bad/late/status)" = 1
	grep -q '^FAIL reset 24 fall equal   rise equal    .* (a) accepted at r4 in reset at [0-9.]* ns' $(SKEW_DIR)/bad/late/run.log
	$(call skew_copy,east)
	sed "s/if (!rst_n) begin/if (1'b0) begin/" $(GRADE_SRC)/rtl/rxcfg_east.sv > $(SKEW_BAD)/east/rtl/rxcfg_east.sv
	! cmp -s $(GRADE_SRC)/rtl/rxcfg_east.sv $(SKEW_BAD)/east/rtl/rxcfg_east.sv
	$(call reset_skew,bad/east,$(SKEW_BAD)/east/rtl)
	test "$$(cat $(SKEW_DIR)/bad/east/status)" = 1
	grep -q '^FAIL reset 24 fall equal   rise equal    .* (b) demapper beat at r5$$' $(SKEW_DIR)/bad/east/run.log
	$(call skew_copy,queue)
	sed "0,/count <= 2'd0;/s//count <= count;/" $(GRADE_SRC)/rtl/rxcfg_ingress.sv > $(SKEW_BAD)/queue/rtl/rxcfg_ingress.sv
	! cmp -s $(GRADE_SRC)/rtl/rxcfg_ingress.sv $(SKEW_BAD)/queue/rtl/rxcfg_ingress.sv
	$(call reset_skew,bad/queue,$(SKEW_BAD)/queue/rtl)
	test "$$(cat $(SKEW_DIR)/bad/queue/status)" = 1
	grep -q '^FAIL reset 24 fall equal   rise equal    .* (c) DROP_COUNT 0 reads 19, 17 taken$$' $(SKEW_DIR)/bad/queue/run.log
	$(call skew_copy,ready)
	sed 's/ready_reg <= port_rst_n;/ready_reg <= 1'"'"'b1;/' $(GRADE_SRC)/rtl/rxcfg_ingress.sv > $(SKEW_BAD)/ready/rtl/rxcfg_ingress.sv
	! cmp -s $(GRADE_SRC)/rtl/rxcfg_ingress.sv $(SKEW_BAD)/ready/rtl/rxcfg_ingress.sv
	$(call reset_skew,bad/ready,$(SKEW_BAD)/ready/rtl)
	test "$$(cat $(SKEW_DIR)/bad/ready/status)" = 1
	grep -q '^FAIL reset  2 fall core    rise equal    .* (a) accepted at s3 in reset at [0-9.]* ns$$' $(SKEW_DIR)/bad/ready/run.log
	@echo "grade-reset-skew-bad: the four bad inputs failed as expected"
