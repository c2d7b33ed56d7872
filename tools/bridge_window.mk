# Register-port refusal window in Poppy, on the bridge halves alone. Included after grade.mk.

BRIDGE_DIR := $(BUILD)/bridge_window
BRIDGE_BENCH := tests/bridge/rxcfg_bridge_window_tb.sv
BRIDGE_MODULES := rxcfg_sync rxcfg_reset_sync rxcfg_bridge_cfg rxcfg_bridge_core
BRIDGE_PERIOD_NS ?= $(GRADE_PERIOD_NS)
BRIDGE_OPTIONS ?=

# bridge_window NAME, RTL FOLDER, CORE PERIOD, LINK DELAY
# Every line but the passing cases is shown. The exit code is kept in status
# for the rule to judge, since the release run must fail.
define bridge_window
	@rm -rf $(BRIDGE_DIR)/$(1) && mkdir -p $(BRIDGE_DIR)/$(1)
	$(POPPY) sim --timescale 1ns/100fs --top rxcfg_bridge_window_tb $(BRIDGE_MODULES:%=$(2)/%.sv) $(BRIDGE_BENCH) \
		+period_ns=$(3) +link_ns=$(4) $(BRIDGE_OPTIONS) > $(BRIDGE_DIR)/$(1)/run.log 2>&1; \
		echo $$? > $(BRIDGE_DIR)/$(1)/status
	@grep -v '^PASS ' $(BRIDGE_DIR)/$(1)/run.log
	@if grep -q 'ProcAssertFail' $(BRIDGE_DIR)/$(1)/run.log; then \
		echo "$(1): an assertion of the bridge failed, see $(BRIDGE_DIR)/$(1)/run.log"; exit 1; fi
endef

.PHONY: grade-bridge-window grade-bridge-window-release release-bridge-window

# The grade's RTL at 833 ps with a link of one grade period
grade-bridge-window: $(GRADE_SRC)/applied
	$(call bridge_window,grade,$(GRADE_SRC)/rtl,$(BRIDGE_PERIOD_NS),$(BRIDGE_PERIOD_NS))
	@test "$$(cat $(BRIDGE_DIR)/grade/status)" = 0 && grep -q '^BRIDGE PASS' $(BRIDGE_DIR)/grade/run.log \
		|| { echo "grade-bridge-window: the refusal window fails at $(BRIDGE_PERIOD_NS) ns"; exit 1; }

# Bad input: release 1.3's window at 833 ps must let the corner case's write through
grade-bridge-window-release: $(ECO2_SRC)/applied
	$(call bridge_window,release-grade,$(ECO2_SRC)/rtl,$(BRIDGE_PERIOD_NS),$(BRIDGE_PERIOD_NS))
	test "$$(cat $(BRIDGE_DIR)/release-grade/status)" = 1
	grep -q '^BRIDGE FAIL' $(BRIDGE_DIR)/release-grade/run.log
	grep -q '^FAIL corner req -0.0100 ns  edge 0.0100 ns  written$$' $(BRIDGE_DIR)/release-grade/run.log
	@echo "grade-bridge-window-release: release 1.3's window let the corner case's write through as expected"

# Release 1.3 at its own period, with a link of one release period
release-bridge-window: $(ECO2_SRC)/applied
	$(call bridge_window,release,$(ECO2_SRC)/rtl,$(CORE_PERIOD_NS),$(CORE_PERIOD_NS))
	@test "$$(cat $(BRIDGE_DIR)/release/status)" = 0 && grep -q '^BRIDGE PASS' $(BRIDGE_DIR)/release/run.log \
		|| { echo "release-bridge-window: the refusal window fails at $(CORE_PERIOD_NS) ns"; exit 1; }
