# Tests of release 1.3.1's mends in Poppy: each must fail on release 1.3 and on
# the grade as released, and pass on release 1.3.1 and the grade built on it.
# Included after reset_skew.mk.

FIX_TESTS := bank_order reset_write reset_burst reset_late
FIX_TESTS_DIR := $(BUILD)/fix_tests
FIX_TESTS_THREADS ?= 2
FIX_TB_PATCH := eco/fix/tb.patch
LATE_STAGE := tests/reset_skew/rxcfg_late_stage.sv

# fix_test NAME, SOURCE FOLDER, CORE PERIOD, TEST
# One shell command, for the loops below. rxcfg_late_stage is a second top,
# which holds the first stage of a reset synchronizer for the reset_late run.
# The exit code is kept in status for the rules to judge, since the runs
# before the mends must fail.
fix_test = mkdir -p $(FIX_TESTS_DIR)/$(1)/$(4) && echo "fix-tests: $(4) on $(1)" && \
	{ $(POPPY) sim --timescale 1ns/1ps --threads $(FIX_TESTS_THREADS) --top $(BENCH_TOP) --top rxcfg_late_stage \
	$(foreach model,$(KIT_MODELS),-v $(model)) $(patsubst rtl/%,$(2)/rtl/%,$(TOP_RTL)) \
	$(MACROS:%=$(2)/tb/models/%.v) $(2)/tb/rxcfg_tb.sv $(LATE_STAGE) \
	+test=$(4) +vector_root=$(ECO2_VECTORS) +period_ns=$(3) \
	> $(FIX_TESTS_DIR)/$(1)/$(4)/run.log 2>&1; echo $$? > $(FIX_TESTS_DIR)/$(1)/$(4)/status; }

# fix_passes NAME, TEST: the run passed, and no assertion of the RTL failed
fix_passes = log=$(FIX_TESTS_DIR)/$(1)/$(2)/run.log; \
	if grep -q 'ProcAssertFail' $$log; then grep -A1 'ProcAssertFail' $$log | head -8; \
	  echo "fix-tests: an assertion of the RTL failed in $(2) on $(1)"; exit 1; fi; \
	test "$$(cat $(FIX_TESTS_DIR)/$(1)/$(2)/status)" = 0 && tail -1 $$log | grep -q '^BENCH PASS$$' \
	  || { grep -m 12 '^ERROR\|^reason' $$log; echo "fix-tests: $(2) fails on $(1)"; exit 1; }

# fix_fails NAME, TEST, LINE: the run failed and printed the line
fix_fails = test "$$(cat $(FIX_TESTS_DIR)/$(1)/$(2)/status)" != 0 && grep -q '$(3)' $(FIX_TESTS_DIR)/$(1)/$(2)/run.log \
	|| { echo "fix-tests-before: $(2) on $(1) did not fail with $(3)"; exit 1; }

.PHONY: fix-tests fix-tests-before

# Release 1.3.1 at its own period, and the grade built on it at 833 ps
fix-tests: $(FIX_SRC)/applied $(GRADE_SRC)/applied $(ECO2_VECTORS)/done
	@rm -rf $(FIX_TESTS_DIR)/release-1.3.1 $(FIX_TESTS_DIR)/grade
	@for test in $(FIX_TESTS); do $(call fix_test,release-1.3.1,$(FIX_SRC),$(CORE_PERIOD_NS),$$test); done
	@for test in $(FIX_TESTS); do $(call fix_test,grade,$(GRADE_SRC),$(GRADE_PERIOD_NS),$$test); done
	@for build in release-1.3.1 grade; do for test in $(FIX_TESTS); do \
	  $(call fix_passes,$$build,$$test); done; done
	@echo "fix-tests: the $(words $(FIX_TESTS)) tests pass on release 1.3.1 and on the grade"

# Before the mends: release 1.3, and the grade's patch as released at
# GRADE_RELEASE, each with the new tests. The grade's patch is taken from the
# history, since eco/grade/rtl.patch now holds the grade's mends as well.
FIX_BEFORE := $(FIX_TESTS_DIR)/before
GRADE_RELEASE := bba2de86963d302d729012f4d2017e2ec1a6d3d1
GRADE_RELEASE_PATCH := $(FIX_TESTS_DIR)/grade_release.patch

$(FIX_BEFORE)/release-1.3/applied: $$(call stamp,fix_tests.release,$(ECO_FROZEN) $(ECO2_PATCHES) $(FIX_TB_PATCH),)
	$(call copy_and_patch,$(FIX_BEFORE)/release-1.3,$(ECO2_PATCHES) $(FIX_TB_PATCH))

$(FIX_BEFORE)/grade/applied: $$(call stamp,fix_tests.grade,$(ECO_FROZEN) $(ECO2_PATCHES) $(FIX_TB_PATCH),$(GRADE_RELEASE))
	@mkdir -p $(FIX_TESTS_DIR)
	git show $(GRADE_RELEASE):eco/grade/rtl.patch > $(GRADE_RELEASE_PATCH)
	$(call copy_and_patch,$(FIX_BEFORE)/grade,$(ECO2_PATCHES) $(FIX_TB_PATCH) $(GRADE_RELEASE_PATCH))

# Every test with the line it must fail with on each build. On release 1.3 the
# grant link also takes a record at the edge where the logic captures reset,
# which the grade's own port reset already prevents.
BANK_ORDER_FAIL := ^ERROR \[cycle [0-9]*\] bank_order: slot 7 streamed rnti 0x128c, expected 0x099a of grant B
LINK_FAIL := ^ERROR \[cycle [0-9]*\] reset_late: a grant record was taken at edge k + 3, where the logic captures reset
PORT_FAIL := ^ERROR \[cycle [0-9]*\] reset_late: cfg_ack taken at clk_cfg edge f + 3, where the port logic captures reset

fix-tests-before: $(FIX_BEFORE)/release-1.3/applied $(FIX_BEFORE)/grade/applied $(ECO2_VECTORS)/done
	@rm -rf $(FIX_TESTS_DIR)/release-1.3 $(FIX_TESTS_DIR)/grade-1.3
	@for test in $(FIX_TESTS); do $(call fix_test,release-1.3,$(FIX_BEFORE)/release-1.3,$(CORE_PERIOD_NS),$$test); done
	@for test in $(FIX_TESTS); do $(call fix_test,grade-1.3,$(FIX_BEFORE)/grade,$(GRADE_PERIOD_NS),$$test); done
	@for build in release-1.3 grade-1.3; do \
	  $(call fix_fails,$$build,bank_order,$(BANK_ORDER_FAIL)); \
	  $(call fix_fails,$$build,reset_write,Scope: rxcfg_tb.dut.u_bridge.u_core.a_answer$$); \
	  $(call fix_fails,$$build,reset_write,Scope: rxcfg_tb.dut.u_regs.a_lane0_latency$$); \
	  $(call fix_fails,$$build,reset_burst,Scope: rxcfg_tb.dut.u_lane0.u_streamer.a_first_beats$$); \
	  $(call fix_fails,$$build,reset_burst,Scope: rxcfg_tb.dut.u_lane0.u_streamer.a_ldpc_header$$); \
	  $(call fix_fails,$$build,reset_late,$(PORT_FAIL)); \
	  $(call fix_fails,$$build,reset_late,Scope: rxcfg_tb.dut.u_domain.a_on_outputs$$); done
	@$(call fix_fails,release-1.3,reset_late,$(LINK_FAIL))
	@! grep -q '$(LINK_FAIL)' $(FIX_TESTS_DIR)/grade-1.3/reset_late/run.log \
	  || { echo "fix-tests-before: the grade as released took a grant record where its logic captures reset"; exit 1; }
	@for build in release-1.3 grade-1.3; do for test in $(FIX_TESTS); do \
	  grep -m 1 '^reason' $(FIX_TESTS_DIR)/$$build/$$test/run.log | sed "s/^/$$build $$test: /"; \
	  grep -m 1 -A1 'ProcAssertFail' $(FIX_TESTS_DIR)/$$build/$$test/run.log \
	    | sed -n "s/^ *Time: .*Scope: rxcfg_tb\.dut\./$$build $$test: first assertion to fail: /p"; done; done
	@echo "fix-tests-before: the $(words $(FIX_TESTS)) tests failed as expected on release 1.3 and on the grade as released"
