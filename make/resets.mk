# Reset structure of the RTL and the reset synchronizer at every pin phase

RESET_CHECK_DIR ?= build/resets

.PHONY: check-resets check-resets-selftest

check-resets:
	@mkdir -p $(RESET_CHECK_DIR)
	@status=0; \
	$(PYTHON) scripts/check_resets.py --rtl $(RTL_DIR) --out $(RESET_CHECK_DIR) > $(RESET_CHECK_DIR)/check.log 2>&1; \
	grep "^violation" $(RESET_CHECK_DIR)/check.log | head -20; \
	grep "^note\|^summary\|^PASS\|^FAIL" $(RESET_CHECK_DIR)/check.log; \
	grep -q "^PASS check-resets" $(RESET_CHECK_DIR)/check.log || status=1; \
	env RESET_SYNC_OUT=$(RESET_CHECK_DIR)/reset_sync tests/unit/reset_sync/run.sh $(RTL_DIR) \
	  > $(RESET_CHECK_DIR)/reset_sync.log 2>&1; \
	grep "^ERROR\|^assertion\|^release\|^PASS\|^FAIL" $(RESET_CHECK_DIR)/reset_sync.log; \
	grep -q "^PASS tb_reset_sync" $(RESET_CHECK_DIR)/reset_sync.log || status=1; \
	exit $$status

# The damaged copy of the RTL folder for a case of kind rtl: FILE and a sed expression that
# must change it
define damage_rtl
	@mkdir -p $(SELFTEST_DIR)
	@$(call read_case,$(1)); \
	kind=$${damage%% *}; fault=$${damage#$$kind }; file=$${fault%% *}; edit=$${fault#$$file }; \
	test "$$kind" = rtl || { echo "selftest $(1): damage of kind $$kind where rtl is expected"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2) && cp $(RTL_DIR)/*.sv $(2)/ || exit 1; \
	sed -i -e "$$edit" $(2)/$$file || exit 1; \
	if cmp -s $(RTL_DIR)/$$file $(2)/$$file; then \
	  echo "selftest $(1): '$$edit' leaves $$file as it was"; exit 1; \
	fi
endef

check-resets-selftest: SELFTEST_DIR := $(RESET_CHECK_DIR)/selftest

check-resets-selftest:
	$(call damage,reset_no_rtl,$(RTL_DIR),$(SELFTEST_DIR)/reset_no_rtl)
	$(call expect_failure,reset_no_rtl,$(PYTHON) scripts/check_resets.py --rtl $(SELFTEST_DIR)/reset_no_rtl \
	  --out $(SELFTEST_DIR)/reset_no_rtl_out)
	$(call damage_rtl,reset_sync_async,$(SELFTEST_DIR)/reset_sync_async)
	$(call expect_failure,reset_sync_async,$(PYTHON) scripts/check_resets.py --rtl $(SELFTEST_DIR)/reset_sync_async \
	  --out $(SELFTEST_DIR)/reset_sync_async_out)
	$(call damage_rtl,reset_sync_between_edges,$(SELFTEST_DIR)/reset_sync_between_edges)
	$(call expect_failure,reset_sync_between_edges,env RESET_SYNC_OUT=$(SELFTEST_DIR)/reset_sync_between_edges_out \
	  tests/unit/reset_sync/run.sh $(SELFTEST_DIR)/reset_sync_between_edges)
	$(call damage_rtl,reset_pin_logic,$(SELFTEST_DIR)/reset_pin_logic)
	$(call expect_failure,reset_pin_logic,$(PYTHON) scripts/check_resets.py --rtl $(SELFTEST_DIR)/reset_pin_logic \
	  --out $(SELFTEST_DIR)/reset_pin_logic_out)
	$(call damage_rtl,reset_unknown_cell,$(SELFTEST_DIR)/reset_unknown_cell)
	$(call expect_failure,reset_unknown_cell,$(PYTHON) scripts/check_resets.py --rtl $(SELFTEST_DIR)/reset_unknown_cell \
	  --out $(SELFTEST_DIR)/reset_unknown_cell_out)
