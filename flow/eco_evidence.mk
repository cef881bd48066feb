# ============================================================================
# eco_evidence.mk  Bench cases of a functional ECO on both RTLs
# ============================================================================

# A case counts as evidence of a functional ECO only if it fails on the RTL
# of the release and passes on the patched RTL. Both builds use the patched
# copy's testbench, memory models and cases, and run from the copy's root,
# so the only difference between them is the RTL.

EVIDENCE_DIR     = $(abspath $(ECO_DIR))/evidence
EVIDENCE_RECORD ?= $(ECO_DIR)/evidence.txt
EVIDENCE_BASE_TB = $(EVIDENCE_DIR)/base/Vrsse_tb
EVIDENCE_ECO_TB ?= $(EVIDENCE_DIR)/eco/Vrsse_tb

# Cases of each ECO, one word per run, with commas for the spaces between
# plusargs. The control case passes on both RTLs and serves the self-test.
EVIDENCE_CASES_sync_seen   := test=sync_seen,case=set test=sync_seen,case=clear test=sync_seen,case=same_cycle \
                              test=sync_seen,case=core_reset test=sync_seen,case=ring_reset test=revision
EVIDENCE_CONTROL_sync_seen := test=sync_seen,case=reset_value

EVIDENCE_CASES   ?= $(EVIDENCE_CASES_$(ECO))
EVIDENCE_CONTROL ?= $(EVIDENCE_CONTROL_$(ECO))

# Files of the patched copy, read once the copy exists
ECO_BENCH  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)/design.json"))["bench"]["files"]))')
ECO_MODELS = $(wildcard $(ECO_DESIGN)/tb/models/*.sv)

.PHONY: eco-evidence eco-evidence-selftest

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(call evidence_build,RTL_FILES,DIR)
define evidence_build
	rm -rf $(2)
	mkdir -p $(2)
	timeout 1200 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) -Mdir $(2) --top-module rsse_tb \
	  -o Vrsse_tb $(1) $(ECO_MODELS) $(ECO_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(EVIDENCE_DIR)/base/Vrsse_tb: $(ECO_DESIGN)/design.json $(RTL)
	$(call evidence_build,$(abspath $(RTL)),$(@D))

$(EVIDENCE_DIR)/eco/Vrsse_tb: $(ECO_DESIGN)/design.json
	$(call evidence_build,$(ECO_RTL),$(@D))

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A run passes on a last line of BENCH PASS and fails on BENCH FAIL. A run
# that ends with neither (a crash or a time-out) is an error, which is never
# evidence.
eco-evidence: $(EVIDENCE_BASE_TB) $(EVIDENCE_ECO_TB)
	@test -n "$(strip $(EVIDENCE_CASES))" || { echo "eco-evidence: no cases listed for ECO $(ECO)"; exit 1; }
	@mkdir -p $(dir $(EVIDENCE_RECORD)) $(EVIDENCE_DIR)/logs
	@{ echo "Bench cases of ECO $(ECO) on the RTL of the checkout and on the patched RTL"; \
	  echo "Checkout $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), patch $$(sha256sum $(ECO_SOURCE)/rtl.patch | cut -c1-12)"; \
	  echo "Testbench, models and cases of $(ECO_DESIGN)"; \
	  echo; \
	  printf '%-36s %-8s %-8s %s\n' Case Release Patched Verdict; } > $(EVIDENCE_RECORD).new
	@counted=0; missed=0; \
	for case in $(EVIDENCE_CASES); do \
	  args="+$$(echo $$case | sed 's/,/ +/g')"; \
	  for build in base eco; do \
	    if [ $$build = base ]; then bench=$(EVIDENCE_BASE_TB); else bench=$(EVIDENCE_ECO_TB); fi; \
	    log=$(EVIDENCE_DIR)/logs/$$build.$$(echo $$case | tr ',=' '._').log; \
	    (cd $(ECO_DESIGN) && timeout 120 $$bench $$args +period_ns=0.851) > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log; then result=fail; \
	    elif grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS"; then result=pass; \
	    else result=error; fi; \
	    eval "result_$$build=$$result"; \
	  done; \
	  counted=$$((counted + 1)); \
	  if [ $$result_base = fail ] && [ $$result_eco = pass ]; then verdict=evidence; \
	  else verdict="not evidence"; missed=$$((missed + 1)); fi; \
	  printf '%-36s %-8s %-8s %s\n' "$$case" $$result_base $$result_eco "$$verdict" >> $(EVIDENCE_RECORD).new; \
	done; \
	{ echo; echo "$$((counted - missed)) of $$counted cases fail on the release RTL and pass on the patched RTL"; } \
	  >> $(EVIDENCE_RECORD).new; \
	mv -f $(EVIDENCE_RECORD).new $(EVIDENCE_RECORD); \
	cat $(EVIDENCE_RECORD); \
	test $$missed -eq 0 || { echo "eco-evidence: $$missed cases are not evidence of ECO $(ECO)"; exit 1; }

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The target must refuse a case list with the control case, which passes on
# the release RTL as well, and a patched build that is the release's own.
EVIDENCE_SELFTEST = $(BUILD)/selftest/eco_evidence
eco-evidence-selftest: $(EVIDENCE_BASE_TB) $(EVIDENCE_ECO_TB)
	@test -n "$(strip $(EVIDENCE_CONTROL))" || { echo "eco-evidence-selftest: no control case for ECO $(ECO)"; exit 1; }
	@mkdir -p $(EVIDENCE_SELFTEST)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-evidence EVIDENCE_CASES="$(firstword $(EVIDENCE_CASES)) $(EVIDENCE_CONTROL)" \
	  EVIDENCE_RECORD=$(EVIDENCE_SELFTEST)/control.txt > $(EVIDENCE_SELFTEST)/control.log 2>&1
	grep "^$(firstword $(EVIDENCE_CASES))  *fail  *pass  *evidence$$" $(EVIDENCE_SELFTEST)/control.txt
	grep "^$(EVIDENCE_CONTROL)  *pass  *pass  *not evidence$$" $(EVIDENCE_SELFTEST)/control.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-evidence EVIDENCE_ECO_TB=$(EVIDENCE_BASE_TB) \
	  EVIDENCE_RECORD=$(EVIDENCE_SELFTEST)/release_as_patched.txt > $(EVIDENCE_SELFTEST)/release_as_patched.log 2>&1
	grep "^0 of [0-9]* cases" $(EVIDENCE_SELFTEST)/release_as_patched.txt
