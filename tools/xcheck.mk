# ============================================================================
# xcheck.mk  Four-state reset runs of the block and the control group
# ============================================================================

.PHONY: xcheck xcheck-selftest

XCHECK_DIR := $(BUILD)/xcheck

# ----------------------------------------------------------------------------
# Reset runs
# ----------------------------------------------------------------------------

# The block's testbench from an unknown start, then the control group's own
# four-state testbench
xcheck:
	XCHECK_OUT=$(XCHECK_DIR)/block sh tools/xcheck.sh
	mkdir -p $(XCHECK_DIR)/ctrl
	$(call simulate,tests/unit/ctrl/xcheck.f,,tb_xcheck,1,,$(XCHECK_DIR)/ctrl/run.log) \
	  || { tail -5 $(XCHECK_DIR)/ctrl/run.log; echo "xcheck: control group FAIL"; exit 1; }
	grep -qx "tb_xcheck: PASS" $(XCHECK_DIR)/ctrl/run.log
	@echo "xcheck: control group PASS"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each run must fail on its bad input, for the reason given: the block with
# an egress whose dec_valid and dec_first have no reset, and the control
# group without the ring reset.
XCHECK_BAD_EGRESS := tests/cases/xcheck/rsse_egress_unreset.sv

xcheck-selftest:
	mkdir -p $(XCHECK_DIR)/selftest
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	  | sed 's|^rtl/rsse_egress.sv$$|$(XCHECK_BAD_EGRESS)|' > $(XCHECK_DIR)/selftest/files.f
	ls tb/models/*.sv >> $(XCHECK_DIR)/selftest/files.f
	grep -qx "$(XCHECK_BAD_EGRESS)" $(XCHECK_DIR)/selftest/files.f
	! XCHECK_OUT=$(XCHECK_DIR)/selftest/egress XCHECK_RTL=$(XCHECK_DIR)/selftest/files.f sh tools/xcheck.sh
	grep -q "control output unknown: dec_valid x" $(XCHECK_DIR)/selftest/egress/xcheck.log
	! $(call simulate,tests/unit/ctrl/xcheck.f,,tb_xcheck,1,+break=1,$(XCHECK_DIR)/selftest/ctrl.log)
	grep -q "tb_xcheck: unknown control output" $(XCHECK_DIR)/selftest/ctrl.log
	@echo "xcheck-selftest: both bad inputs refused"
