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
	@tclsh tools/equiv_job.tcl -dir "$$(realpath $(1))" -netlist $(EQUIV_NETLIST) -hints "$(EQUIV_HINTS)" \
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

# $(call equiv_prove,WORK_DIR,LABEL)
define equiv_prove
	$(call equiv_prepare,$(1),)
	@cd "$$(realpath $(1))" && start=$$(date +%s) && status=0 && \
	{ $(call equivalence,job.yaml,run.log) || status=$$?; } && \
	seconds=$$(( $$(date +%s) - start )) && \
	grep -h "Verdict" run.log; \
	if [ "$$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" run.log && $(equiv_dropped_only_unconnected); then \
	  echo "$(2): PASS $(EQUIV_NETLIST) in $$seconds s"; \
	else \
	  tail -n 20 run.log; \
	  echo "$(2): FAIL $(EQUIV_NETLIST), exit $$status after $$seconds s"; \
	  exit 1; \
	fi
endef

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	$(call equiv_prove,$(EQUIV_DIR)/netlist,equiv)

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

# $(call equiv_catch,WORK_DIR,CASE_FILE,LABEL,CASE_NAME)
define equiv_catch
	$(call equiv_prepare,$(1),$(2))
	@cd "$$(realpath $(1))" && start=$$(date +%s) && status=0 && \
	{ $(call equivalence,job.yaml,run.log) || status=$$?; } && \
	seconds=$$(( $$(date +%s) - start )) && \
	grep -h "Found difference\|Verdict" run.log; \
	expected=$$(cat expected_exit) && \
	case $$expected in 1) verdict=NOT-EQUIVALENT ;; 2) verdict=INCONCLUSIVE ;; esac && \
	if [ "$$status" -eq "$$expected" ] && grep -q "Verdict: $$verdict (exit $$expected)" run.log; then \
	  echo "$(3): $(4) caught, exit $$status in $$seconds s"; \
	else \
	  tail -n 20 run.log; \
	  echo "$(3): FAIL $(4), exit $$status where $$expected was expected, after $$seconds s"; \
	  exit 1; \
	fi
endef

$(EQUIV_SELFTESTS): equiv-selftest-%: tests/cases/equiv/%.txt $(EQUIV_NETLIST)
	$(call equiv_catch,$(EQUIV_DIR)/selftest/$*,$<,equiv-selftest,$*)

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# The ECO's layout netlist against the RTL of its patched copy, with the hints
# of the copy's synthesis where that wrote them. Both targets read what make
# metal-eco left and rebuild nothing, so a proof never starts a layout.
EQUIV_ECO_DIR  = $(ECO_DIR)/equiv
EQUIV_ECO_CASE = tests/cases/equiv_eco/$(ECO).txt

equiv-eco equiv-eco-selftest: RTL             = $(if $(wildcard $(ECO_DESIGN)/design.json),$(ECO_RTL))
equiv-eco equiv-eco-selftest: EQUIV_NETLIST   = $(ECO_DIR)/final.v
equiv-eco equiv-eco-selftest: EQUIV_HINTS     = $(patsubst %/hints.lec,%,$(wildcard $(ECO_SYNTH_DIR)/stages/hints.lec))

.PHONY: equiv-eco equiv-eco-selftest
equiv-eco:
	@test -f $(EQUIV_NETLIST) -a -n "$(strip $(RTL))" \
	  || { echo "equiv-eco: FAIL, no netlist or patched copy of ECO $(ECO) (make metal-eco ECO=$(ECO))"; exit 1; }
	$(call equiv_prove,$(EQUIV_ECO_DIR)/netlist,equiv-eco)

# The ECO's netlist must pass, and its copy with the one pin of its case moved
# must end in a difference. No answer is not taken for a catch here.
equiv-eco-selftest: equiv-eco
	@test -f $(EQUIV_ECO_CASE) || { echo "equiv-eco-selftest: FAIL, no case $(EQUIV_ECO_CASE)"; exit 1; }
	@test "$$(grep -c '^move ' $(EQUIV_ECO_CASE))" -eq 1 -a "$$(grep -c '^expect difference' $(EQUIV_ECO_CASE))" -eq 1 \
	  || { echo "equiv-eco-selftest: FAIL, $(EQUIV_ECO_CASE) must move one pin and expect a difference"; exit 1; }
	$(call equiv_catch,$(EQUIV_ECO_DIR)/moved_pin,$(EQUIV_ECO_CASE),equiv-eco-selftest,$(ECO))
	@echo "equiv-eco-selftest: PASS, the netlist of ECO $(ECO) passed and its copy with one pin moved differed"

# ----------------------------------------------------------------------------
# Netlist against netlist
# ----------------------------------------------------------------------------

equiv_comma := ,

# $(call netlist_job,FOLDER,GOLDEN,CANDIDATE,EXTRA_LINES[,boxes])
# With boxes, the job folder's inputs already hold the golden's list of
# boxes (and any hints), and both designs are read with it. The job's exit
# code is left in FOLDER/exit_code.
define netlist_job
	mkdir -p $(1)/inputs
	cp $(2) $(1)/inputs/golden.v
	cp $(3) $(1)/inputs/candidate.v
	printf '%s\n' "input_paths:" \
	  $(if $(5),"  - ['inputs/golden.v'$(equiv_comma) 'inputs/golden.v.boxes']" "  - ['inputs/candidate.v'$(equiv_comma) 'inputs/golden.v.boxes']", \
	  "  - 'inputs/golden.v'" "  - 'inputs/candidate.v'") \
	  "verilog_design1_top: 'rsse'" "verilog_design2_top: 'rsse'" \
	  "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',) ]" \
	  "clock: ['core_clk', 'ring_clk']" "control_rule: off" "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" "budget_wall_s: $(EQUIV_BUDGET)" "max_reported_differences: 500" \
	  "report_json: report.json" "log_file: eqcheck.log" $(4) \
	  | sed 's/, \]/]/' > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(call equivalence,job.yaml,run.log) ; echo $$? > exit_code; }
	grep -h "Verdict" $(1)/run.log
endef

# ----------------------------------------------------------------------------
# Equivalence with the RTL of release 1.0
# ----------------------------------------------------------------------------

# Release 1.1 changes the RTL of the twiddle tables and adds clock gates in
# the traceback. The RTL of 1.0 (the design files of commit dba77f5) and an
# intermediate RTL are synthesised by the synthesis script; the intermediate
# is the present RTL with the traceback's read data register clocked in
# every cycle, as in 1.0. Three jobs:
#   rtl10   the 1.0 RTL against its netlist, with that run's stages as hints,
#           in mode replace as the equiv target's job
#           (scan_out stays a port of both: the netlist ties it as the RTL);
#   step    the 1.0 netlist against the intermediate's, register by
#           register, with library clock gates taken as enables: must pass;
#   gated   the intermediate's netlist against that of the present RTL,
#           register by register: must differ, and every point that the
#           checker lists must be a read data register bit, whose values
#           differ between reads. The checker lists all 416 such bits in
#           some runs and only the first in others; the intermediate RTL
#           differs from the present one in that register's clock alone,
#           which the substitution below asserts.
# The present netlist is proved against the present RTL by the equiv and
# rtl checks of the sign-off command.
EQUIV10_COMMIT ?= dba77f5
EQUIV10_DIR    ?= $(BUILD)/equiv_1.0

# $(call equiv10_job,JOB,GOLDEN,CANDIDATE,EXTRA_LINES[,boxes])
equiv10_job = $(call netlist_job,$(EQUIV10_DIR)/$(1),$(2),$(3),$(4),$(5))

.PHONY: equiv-1.0
equiv-1.0: $(SYNTH_DIR)/rsse.v
	rm -rf $(EQUIV10_DIR) && mkdir -p $(EQUIV10_DIR)/rtl10 $(EQUIV10_DIR)/rtl11i
	git archive $(EQUIV10_COMMIT) rtl | tar -x -C $(EQUIV10_DIR)/rtl10
	cp -r rtl $(EQUIV10_DIR)/rtl11i/
	$(PYTHON) -c 'import sys; p = sys.argv[1]; s = open(p).read(); \
	  old = "always_ff @(posedge read_clk) begin\n    read_word <= bank_rdata[223:0];"; \
	  assert s.count(old) == 1, "read data register not found"; \
	  open(p, "w").write(s.replace(old, old.replace("read_clk", "clk")))' $(EQUIV10_DIR)/rtl11i/rtl/rsse_tb_slot.sv
	$(call synthesize,rsse,$(EQUIV10_DIR)/syn10,constraints/rsse_func.sdc,$(addprefix $(EQUIV10_DIR)/rtl10/,$(RTL)))
	$(call synthesize,rsse,$(EQUIV10_DIR)/syn11i,constraints/rsse_func.sdc,$(addprefix $(EQUIV10_DIR)/rtl11i/,$(RTL)))
	timeout $(SYNTH_TIMEOUT) gatesyn ref --top rsse $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --threads $(THREADS) \
	  -o $(EQUIV10_DIR)/ref10.v $(addprefix $(EQUIV10_DIR)/rtl10/,$(RTL)) \
	  > $(EQUIV10_DIR)/ref10.log 2>&1 || { tail -n 20 $(EQUIV10_DIR)/ref10.log; exit 1; }
	mkdir -p $(EQUIV10_DIR)/rtl10/inputs
	cp $(EQUIV10_DIR)/ref10.v.boxes $(EQUIV10_DIR)/rtl10/inputs/golden.v.boxes
	cp -r $(EQUIV10_DIR)/syn10/stages $(EQUIV10_DIR)/rtl10/inputs/stages
	$(call equiv10_job,rtl10,$(EQUIV10_DIR)/ref10.v,$(EQUIV10_DIR)/syn10/rsse.v,"mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['inputs/stages']",boxes)
	$(call equiv10_job,step,$(EQUIV10_DIR)/syn10/rsse.v,$(EQUIV10_DIR)/syn11i/rsse.v,"registers: paired" "clock_gates: as_enables")
	$(call equiv10_job,gated,$(EQUIV10_DIR)/syn11i/rsse.v,$(SYNTH_DIR)/rsse.v,"registers: paired" "clock_gates: as_enables")
	$(PYTHON) -c 'import json, re, sys; d = sys.argv[1]; fails = []; \
	  codes = {j: int(open(f"{d}/{j}/exit_code").read()) for j in ("rtl10", "step", "gated")}; \
	  [fails.append(f"{j} exit {codes[j]}, expected 0") for j in ("rtl10", "step") if codes[j] != 0]; \
	  codes["gated"] == 1 or fails.append(f"gated exit {codes['"'"'gated'"'"']}, expected 1"); \
	  c = json.load(open(f"{d}/gated/report.json"))["comparison"]; \
	  n = c.get("differences_found", 0); diffs = c.get("differences", []); \
	  n >= 1 or fails.append("gated: no differing point found"); \
	  len(diffs) == n or fails.append(f"gated: {len(diffs)} of {n} differing points listed"); \
	  pattern = r"u_traceback\.g_slot\[\d\]\.u_slot\.read_word\[\d+\]\$$_DFF_P_:data"; \
	  other = [x["golden"] for x in diffs if not re.fullmatch(pattern, x["golden"]) or x["candidate"] != x["golden"]]; \
	  other and fails.append(f"gated: points outside the read data register: {other[:5]}"); \
	  [print("equiv-1.0: FAIL", f) for f in fails]; \
	  fails or print(f"equiv-1.0: PASS, the 1.0 RTL equals its netlist, which equals the intermediate netlist register by register; the present netlist differs from that, and all {n} points listed are read data register bits"); \
	  sys.exit(1 if fails else 0)' $(EQUIV10_DIR)

# ----------------------------------------------------------------------------
# Equivalence with the RTL of release 1.1
# ----------------------------------------------------------------------------

# Since 1.1 each delay memory of the transforms has a clock gate of its own
# with its stage's enable. The RTL of 1.1 (the design files of 37ba040) and
# the present RTL are synthesised by the synthesis script, and three jobs
# make the chain:
#   release   the 1.1 RTL against its netlist, the equiv target's job
#   step      the 1.1 netlist against the present one, register by register,
#             with library clock gates taken as enables
#   present   the present RTL against its netlist, the equiv target's job
# Every job must end in exit 0. The memory gates are copies of their
# stage's gate, which the checker refuses in the step job unless copies of
# a clock gate are taken to power up alike (cloned_gates: allow).
EQUIV11_COMMIT ?= 37ba040
EQUIV11_DIR    ?= $(BUILD)/equiv_1.1
EQUIV11_RTL     = $(shell git show $(EQUIV11_COMMIT):design.json | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
EQUIV11_PAIRED := "registers: paired" "clock_gates: as_enables" "cloned_gates: allow"
EQUIV11_CLAIM   = the RTL of $(EQUIV11_COMMIT) (release 1.1) equals its netlist, which equals the present netlist register by register, which equals the present RTL

# $(call equiv11_verdict,NAME,TARGET,CLAIM)
# Runs TARGET in a make of its own, so that every way it can stop ends in
# one PASS or FAIL line.
define equiv11_verdict
	@start=$$(date +%s) && status=0 && \
	{ $(MAKE) --no-print-directory $(2) || status=$$?; } && \
	seconds=$$(( $$(date +%s) - start )) && \
	if [ "$$status" -eq 0 ]; then \
	  echo "$(1): PASS, $(3), in $$seconds s"; \
	else \
	  echo "$(1): FAIL after $$seconds s"; \
	  exit 1; \
	fi
endef

# $(call equiv11_exit,JOB_FOLDER,EXIT,VERDICT)
define equiv11_exit
	@code=$$(cat $(1)/exit_code) && [ "$$code" -eq $(2) ] && grep -q "Verdict: $(3) (exit $(2))" $(1)/run.log \
	  || { tail -n 20 $(1)/run.log; echo "$(notdir $(1)): exit $$code, expected $(2)"; exit 1; }
endef

.PHONY: equiv-1.1 equiv-1.1-selftest equiv11-release equiv11-chain equiv11-tied

equiv-1.1:
	$(call equiv11_verdict,equiv-1.1,equiv11-chain,$(EQUIV11_CLAIM))

# 1.1 RTL exported and synthesised
equiv11-release:
	rm -rf $(EQUIV11_DIR)/release && mkdir -p $(EQUIV11_DIR)/release
	git archive $(EQUIV11_COMMIT) rtl | tar -x -C $(EQUIV11_DIR)/release
	test -n "$(EQUIV11_RTL)"
	$(call synthesize,rsse,$(EQUIV11_DIR)/release,constraints/rsse_func.sdc,$(addprefix $(EQUIV11_DIR)/release/,$(EQUIV11_RTL)))

equiv11-chain: $(SYNTH_DIR)/rsse.v equiv11-release
	rm -rf $(EQUIV11_DIR)/release_rtl $(EQUIV11_DIR)/step $(EQUIV11_DIR)/present_rtl
	$(MAKE) --no-print-directory equiv RTL="$(addprefix $(EQUIV11_DIR)/release/,$(EQUIV11_RTL))" \
	  EQUIV_NETLIST=$(EQUIV11_DIR)/release/rsse.v EQUIV_HINTS=$(EQUIV11_DIR)/release/stages EQUIV_DIR=$(EQUIV11_DIR)/release_rtl
	$(call netlist_job,$(EQUIV11_DIR)/step,$(EQUIV11_DIR)/release/rsse.v,$(SYNTH_DIR)/rsse.v,$(EQUIV11_PAIRED))
	$(call equiv11_exit,$(EQUIV11_DIR)/step,0,EQUIVALENT)
	$(MAKE) --no-print-directory equiv \
	  EQUIV_NETLIST=$(SYNTH_DIR)/rsse.v EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_DIR=$(EQUIV11_DIR)/present_rtl

# Self-test
# The present RTL with the enable of the forward stage 0 memory gate tied
# to 1, so that memory is clocked while its stage is held. Synthesis then
# drops that gate, the gates no longer pair, and the step job ends without
# an answer (exit 2). It passes only if the points that the checker lists
# as differing are all clock pins of that memory.
equiv-1.1-selftest:
	$(call equiv11_verdict,equiv-1.1-selftest,equiv11-tied,the netlist with the forward stage 0 memory gate tied on was caught)

equiv11-tied: equiv11-release
	rm -rf $(EQUIV11_DIR)/tied $(EQUIV11_DIR)/tied_step && mkdir -p $(EQUIV11_DIR)/tied
	cp -r rtl $(EQUIV11_DIR)/tied/
	$(PYTHON) -c 'import sys; p = sys.argv[1]; s = open(p).read(); \
	  old = "begin : g_gate\n      rsse_clock_gate u_gate (\n        .clk         (clk),\n        .enable      (stage_enable),"; \
	  assert s.count(old) == 1, "memory gate not found"; \
	  open(p, "w").write(s.replace(old, old.replace("(stage_enable)", "((s == 0) ? 1'"'"'b1 : stage_enable)")))' \
	  $(EQUIV11_DIR)/tied/rtl/rsse_fft.sv
	$(call synthesize,rsse,$(EQUIV11_DIR)/tied,constraints/rsse_func.sdc,$(addprefix $(EQUIV11_DIR)/tied/,$(RTL)))
	$(call netlist_job,$(EQUIV11_DIR)/tied_step,$(EQUIV11_DIR)/release/rsse.v,$(EQUIV11_DIR)/tied/rsse.v,$(EQUIV11_PAIRED))
	$(call equiv11_exit,$(EQUIV11_DIR)/tied_step,2,INCONCLUSIVE)
	@$(PYTHON) -c 'import json, sys; \
	  failing = json.load(open(sys.argv[1]))["diagnosis"]["failing"]; \
	  memory = "u_fft.g_stage[0].u_stage.g_ram.u_delay.g_words_128.u_rf.u_macro."; \
	  points = [x["golden"] for x in failing]; \
	  print("tied_step: differing points", ", ".join(points) or "none"); \
	  sys.exit(not points or any(x["golden"] != x["candidate"] or x["golden"] not in (memory + "rclk", memory + "wclk") for x in failing))' \
	  $(EQUIV11_DIR)/tied_step/report.json

.DEFAULT_GOAL := $(equiv_default_goal)
