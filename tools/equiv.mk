# ============================================================================
# equiv.mk  Equivalence of the last layout netlist with the RTL
# ============================================================================

# This file is read before the Makefile names its first target, so the
# default goal is saved here and given back at the end.
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_NETLIST ?= $(FLOW_DIR)/final.v
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET  ?= 1800
EQUIV_CLOCKS  := core_clk ring_clk
EQUIV_CASES   := $(sort $(wildcard tests/cases/equiv/*.txt))

EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS    = $(foreach vt,LVT RVT SLVT, \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64, \
                  $(EQUIV_LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------

# eqcheck refuses inputs in its working folder and paths through a symbolic
# link (build/ may be one), so it runs in the real path with the reference,
# the candidate and the hints one folder below.

# $(call equiv_prepare,WORK_DIR,CASE_FILE)
define equiv_prepare
	rm -rf $(1)
	mkdir -p $(1)/inputs
	@echo "equiv: reference of the RTL in $(1)/inputs"
	@$(call reference,rsse,$(1)/inputs/rsse_ref.v,$(RTL),$(EQUIV_LIBS)) \
	  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; echo "equiv: FAIL, no reference"; exit 1; }
	@tclsh tools/equiv_job.tcl -dir "$$(realpath $(1))" -netlist $(EQUIV_NETLIST) -hints $(EQUIV_HINTS) \
	  -libs "$(strip $(EQUIV_LIBS))" -clocks "$(EQUIV_CLOCKS)" -threads $(THREADS) -budget $(EQUIV_BUDGET) \
	  $(if $(2),-case $(2))
endef

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Exit 0 with its verdict line is the only pass. No answer (2), a refused
# input or a time-out fails like a difference. The checker may drop only
# the instances without connections.
equiv_dropped_only_unconnected = $(PYTHON) -c 'import json, sys; \
  dropped = json.load(open("report.json"))["counted"]["instances_dropped"]; \
  expected = [0, int(open("unconnected_instances").read())]; \
  dropped == expected or print("equiv: instances dropped", dropped, "expected", expected); \
  sys.exit(dropped != expected)'

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	$(call equiv_prepare,$(EQUIV_DIR)/netlist,)
	@cd "$$(realpath $(EQUIV_DIR)/netlist)" && start=$$(date +%s) && status=0 && \
	{ $(call equivalence,job.yaml,run.log) || status=$$?; } && \
	seconds=$$(( $$(date +%s) - start )) && \
	grep -h "Verdict" run.log; \
	if [ "$$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" run.log && $(equiv_dropped_only_unconnected); then \
	  echo "equiv: PASS $(EQUIV_NETLIST) in $$seconds s"; \
	else \
	  tail -n 20 run.log; \
	  echo "equiv: FAIL $(EQUIV_NETLIST), exit $$status after $$seconds s"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each case inverts one register input of the netlist under test. The check
# must end in the verdict that the case expects, a difference (exit 1) or,
# for a fault too deep for the search, no answer (exit 2). A refusal of the
# edited netlist is never taken for a catch.
EQUIV_SELFTESTS := $(patsubst tests/cases/equiv/%.txt,equiv-selftest-%,$(EQUIV_CASES))

.PHONY: equiv-selftest $(EQUIV_SELFTESTS)
equiv-selftest: $(EQUIV_SELFTESTS)
	@test -n "$(EQUIV_SELFTESTS)" || { echo "equiv-selftest: FAIL, no cases in tests/cases/equiv"; exit 1; }
	@echo "equiv-selftest: PASS, $(words $(EQUIV_SELFTESTS)) bad netlists caught"

$(EQUIV_SELFTESTS): equiv-selftest-%: tests/cases/equiv/%.txt $(EQUIV_NETLIST)
	$(call equiv_prepare,$(EQUIV_DIR)/selftest/$*,$<)
	@cd "$$(realpath $(EQUIV_DIR)/selftest/$*)" && start=$$(date +%s) && status=0 && \
	{ $(call equivalence,job.yaml,run.log) || status=$$?; } && \
	seconds=$$(( $$(date +%s) - start )) && \
	grep -h "Found difference\|Verdict" run.log; \
	expected=$$(cat expected_exit) && \
	case $$expected in 1) verdict=NOT-EQUIVALENT ;; 2) verdict=INCONCLUSIVE ;; esac && \
	if [ "$$status" -eq "$$expected" ] && grep -q "Verdict: $$verdict (exit $$expected)" run.log; then \
	  echo "equiv-selftest: $* caught, exit $$status in $$seconds s"; \
	else \
	  tail -n 20 run.log; \
	  echo "equiv-selftest: FAIL $*, exit $$status where $$expected was expected, after $$seconds s"; \
	  exit 1; \
	fi

.DEFAULT_GOAL := $(equiv_default_goal)
