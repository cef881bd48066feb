# ============================================================================
# checks.mk  Scan, clock tree, SLVT and spare checks of a layout
# ============================================================================

LAYOUT_DEF     ?= $(FLOW_DIR)/final.def
LAYOUT_CHAINS  ?= $(dir $(LAYOUT_DEF))scan_chains_cts.txt
LAYOUT_NETLIST ?=
CHECKS_DIR     ?= $(BUILD)/checks
SCAN_SEED      ?= 1
CHECK_TIMEOUT  ?= 900

# Parasitics by corner. Where none is given, the clock report extracts them
# from a routed layout or estimates them from placement, and says which.
LAYOUT_SPEF_slow    ?=
LAYOUT_SPEF_typical ?=
LAYOUT_SPEF_fast    ?=

CLOCK_CORNERS := slow typical fast
CHECKS_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SELFTEST_DIR  := $(CHECKS_DIR)/selftest
CASES         := tests/cases/checks

.PHONY: checks scan-shift clock-report vt-share checks-selftest

# A check's router session reads one layout and never runs for long.
scan-shift clock-report: LAYOUT_TIMEOUT = $(CHECK_TIMEOUT)

# $(call bounded,PREFIX,COMMAND)
define bounded
timeout $(CHECK_TIMEOUT) $(2) \
	  || { status=$$?; [ $$status -ne 124 ] || echo "$(1): FAIL timed out after $(CHECK_TIMEOUT) s"; exit $$status; }
endef

checks:
	@status=0; \
	for check in scan-shift clock-report vt-share spare-distance; do \
	  $(CHECKS_MAKE) $$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The netlist is written from the layout unless LAYOUT_NETLIST names one.
SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_NETLIST := $(or $(LAYOUT_NETLIST),$(SCAN_DIR)/layout.v)

scan-shift:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
ifeq ($(LAYOUT_NETLIST),)
	@test -f $(LAYOUT_DEF) || { echo "scan: FAIL $(LAYOUT_DEF) is missing"; exit 1; }
	@( NETLIST_DEF=$(LAYOUT_DEF) NETLIST_OUT=$(SCAN_NETLIST) \
	   $(call layout,scripts/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log) ) \
	  || { echo "scan: FAIL no netlist from $(LAYOUT_DEF), log $(SCAN_DIR)/write_netlist.log"; exit 1; }
endif
	@$(call bounded,scan,$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(LAYOUT_CHAINS) \
	  --out $(SCAN_DIR) --platform $(PLATFORM_DIR) --seed $(SCAN_SEED))
	@$(call simulate,$(SCAN_DIR)/files.f,,rsse_scan_tb,$(SCAN_SEED),$$(cat $(SCAN_DIR)/plusargs),$(SCAN_DIR)/shift.log); \
	  echo $$? > $(SCAN_DIR)/shift.rc
	@$(call bounded,scan,$(PYTHON) scripts/scan_shift.py judge --out $(SCAN_DIR))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One router session a corner. Every corner runs, and the verdict follows
# from all three reports.
CLOCK_DIR := $(CHECKS_DIR)/clock

# $(call clock_corner,CORNER)
define clock_corner
	@( CLOCK_ROLE=$(1) CLOCK_DEF=$(LAYOUT_DEF) CLOCK_OUT=$(CLOCK_DIR)/$(1).txt \
	   $(if $(LAYOUT_SPEF_$(1)),CLOCK_SPEF=$(LAYOUT_SPEF_$(1))) \
	   $(call layout,scripts/clock_report.tcl,$(CLOCK_DIR)/$(1).log) ) > /dev/null; \
	  echo $$? > $(CLOCK_DIR)/$(1).rc

endef

clock-report:
	@rm -rf $(CLOCK_DIR)
	@mkdir -p $(CLOCK_DIR)
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_corner,$(corner)))
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_DIR)/$$corner.log; \
	  grep -v "^FAIL" $(CLOCK_DIR)/$$corner.txt 2>/dev/null; \
	  grep "^clock_report: \(PASS\|FAIL\)" $$log; \
	  if [ "$$(cat $(CLOCK_DIR)/$$corner.rc)" != 0 ] || ! grep -q "^clock_report: PASS" $$log; then \
	    status=1; \
	    grep -q "^clock_report: FAIL" $$log || echo "clock_report: FAIL $$corner corner gave no verdict, log $$log"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

vt-share:
	@$(call bounded,vt_share,$(PYTHON) scripts/vt_share.py $(LAYOUT_DEF))

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

# Each check must pass its good case and fail each bad case with the
# expected message, which tells a detected fault from a broken harness.

# $(call expect,NAME,pass|fail,PATTERN,MAKE_ARGUMENTS)
define expect
	@mkdir -p $(SELFTEST_DIR)
	@if $(CHECKS_MAKE) $(4) CHECKS_DIR=$(SELFTEST_DIR)/$(1) > $(SELFTEST_DIR)/$(1).log 2>&1; \
	  then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome = $(2) ] && grep -q "$(3)" $(SELFTEST_DIR)/$(1).log; then \
	  echo "checks-selftest: $(1) gives $(2) as expected: $$(grep -m1 "$(3)" $(SELFTEST_DIR)/$(1).log)"; \
	else \
	  echo "checks-selftest: FAIL $(1) gave $$outcome without '$(3)', log $(SELFTEST_DIR)/$(1).log"; \
	  tail -5 $(SELFTEST_DIR)/$(1).log; \
	  exit 1; \
	fi

endef

checks-selftest:
	@rm -rf $(SELFTEST_DIR)
	$(call expect,scan_good,pass,^scan: PASS,scan-shift LAYOUT_NETLIST=$(CASES)/scan_good.v LAYOUT_CHAINS=$(CASES)/scan_chains.txt)
	$(call expect,scan_unclocked,fail,^scan: FAIL chain 6: scan_out never repeats,scan-shift LAYOUT_NETLIST=$(CASES)/scan_unclocked.v LAYOUT_CHAINS=$(CASES)/scan_chains.txt)
	$(call expect,scan_unscanned,fail,^scan: FAIL plain_flop .DFFHQNx1_ASAP7_75t_L. is a register outside the chains,scan-shift LAYOUT_NETLIST=$(CASES)/scan_unscanned.v LAYOUT_CHAINS=$(CASES)/scan_chains.txt)
	$(call expect,scan_nolockup,fail,^scan: FAIL chain 0: changes from ring_clk to core_clk after chain0_flop1,scan-shift LAYOUT_NETLIST=$(CASES)/scan_nolockup.v LAYOUT_CHAINS=$(CASES)/scan_nolockup_chains.txt)
	$(call expect,scan_swapped,fail,^scan: FAIL chain 4: element 1 is,scan-shift LAYOUT_NETLIST=$(CASES)/scan_good.v LAYOUT_CHAINS=$(CASES)/scan_swapped_chains.txt)
	$(call expect,scan_garbled,fail,^scan: FAIL .*unparsed line,scan-shift LAYOUT_NETLIST=$(CASES)/scan_good.v LAYOUT_CHAINS=$(CASES)/scan_garbled_chains.txt)
	$(call expect,scan_missing,fail,^scan: FAIL .* is missing,scan-shift LAYOUT_DEF=$(CASES)/none.def)
	$(call expect,clock_balanced,pass,^clock_report: PASS .* fast corner,clock-report LAYOUT_DEF=$(CASES)/clock_balanced.def)
	$(call expect,clock_skewed,fail,^clock_report: FAIL core_clk: skew .* over its 2 sinks exceeds 60 ps .registers,clock-report LAYOUT_DEF=$(CASES)/clock_skewed.def)
	$(call expect,clock_memory_ahead,fail,^clock_report: FAIL core_clk: skew .* over its 4 sinks exceeds 60 ps .registers .* SRAM clock pins,clock-report LAYOUT_DEF=$(CASES)/clock_memory_ahead.def)
	$(call expect,clock_partial,fail,^clock_report: FAIL core_clk: 2 drivers of the clock network have no parasitics,clock-report LAYOUT_DEF=$(CASES)/clock_balanced.def LAYOUT_SPEF_slow=$(CASES)/clock_partial.spef)
	$(call expect,clock_truncated,fail,^clock_report: FAIL slow corner gave no verdict,clock-report LAYOUT_DEF=$(CASES)/vt_truncated.def)
	$(call expect,clock_timeout,fail,^clock_report: FAIL slow corner gave no verdict,clock-report LAYOUT_DEF=$(CASES)/clock_balanced.def CHECK_TIMEOUT=0.01)
	$(call expect,clock_missing,fail,^clock_report: FAIL .* is missing,clock-report LAYOUT_DEF=$(CASES)/none.def)
	$(call expect,vt_balanced,pass,^vt_share: PASS,vt-share LAYOUT_DEF=$(CASES)/clock_balanced.def)
	$(call expect,vt_heavy,fail,^vt_share: FAIL SLVT is 36.36%,vt-share LAYOUT_DEF=$(CASES)/vt_heavy.def)
	$(call expect,vt_truncated,fail,^vt_share: FAIL .* does not end,vt-share LAYOUT_DEF=$(CASES)/vt_truncated.def)
	$(call expect,vt_timeout,fail,^vt_share: FAIL timed out,vt-share LAYOUT_DEF=$(CASES)/clock_balanced.def CHECK_TIMEOUT=0.001)
	@echo "checks-selftest: PASS"

# ----------------------------------------------------------------------------
# Scan capture
# ----------------------------------------------------------------------------

# scan-capture loads the patterns with each clock at the mean register
# arrival of its tree at the slow corner, from the clock report of
# LAYOUT_DEF, on cell models without delays. scan-capture-sdf runs the same
# test on the kit's timed cell models with the layout's delays at
# CAPTURE_SDF_ROLE, which takes about 17 minutes, so it stays out of CI.
CAPTURE_DIR       := $(CHECKS_DIR)/capture
CAPTURE_SDF_DIR   := $(CHECKS_DIR)/capture_sdf
CAPTURE_SPEF      ?= $(or $(LAYOUT_SPEF_slow),$(wildcard $(basename $(LAYOUT_DEF)).spef))
CAPTURE_PATTERNS  ?= 4
CAPTURE_SDF_ROLE  ?= fast
CAPTURE_CASES     := tests/cases/scan_capture
CAPTURE_SPARES    ?= $(dir $(LAYOUT_DEF))spares.txt
CAPTURE_DESIGN    ?= design.json
CAPTURE_REGISTERS ?=
CAPTURE_CONSUMED  ?=

.PHONY: scan-capture scan-capture-sdf scan-capture-selftest

scan-capture scan-capture-sdf: LAYOUT_TIMEOUT = $(CHECK_TIMEOUT)
scan-capture-sdf: SIM_TIMEOUT = 3600

# $(call capture,DIR,LAYOUT_STEP,TIMING_OPTIONS)
define capture
	@rm -rf $(1)
	@mkdir -p $(1)
	@test -f $(LAYOUT_DEF) || { echo "scan_capture: FAIL $(LAYOUT_DEF) is missing"; exit 1; }
	$(if $(LAYOUT_NETLIST),,@( NETLIST_DEF=$(LAYOUT_DEF) NETLIST_OUT=$(1)/layout.v \
	   $(call layout,scripts/write_netlist.tcl,$(1)/write_netlist.log) ) \
	  || { echo "scan_capture: FAIL no netlist from $(LAYOUT_DEF), log $(1)/write_netlist.log"; exit 1; })
	$(2)
	@$(call bounded,scan_capture,$(PYTHON) scripts/scan_capture.py prepare \
	  --netlist $(or $(LAYOUT_NETLIST),$(1)/layout.v) --chains $(LAYOUT_CHAINS) --spares $(CAPTURE_SPARES) $(3) --out $(1) \
	  --design $(CAPTURE_DESIGN) $(if $(CAPTURE_REGISTERS),--registers $(CAPTURE_REGISTERS)) \
	  $(if $(CAPTURE_CONSUMED),--consumed $(CAPTURE_CONSUMED)) \
	  --platform $(PLATFORM_DIR) --patterns $(CAPTURE_PATTERNS) --seed $(SCAN_SEED) --threads $(THREADS))
	@$(call simulate,$(1)/files.f,,rsse_capture_tb,$(SCAN_SEED),$$(cat $(1)/plusargs),$(1)/capture.log); \
	  echo $$? > $(1)/capture.rc
	@$(call bounded,scan_capture,$(PYTHON) scripts/scan_capture.py judge --out $(1))
endef

# The clock report fails on a tree over its limits and still writes its
# table, which the arrivals need. A missing table fails the preparation.
scan-capture:
	$(call capture,$(CAPTURE_DIR),@( CLOCK_ROLE=slow CLOCK_DEF=$(LAYOUT_DEF) CLOCK_OUT=$(CAPTURE_DIR)/clock_slow.txt \
	   $(if $(CAPTURE_SPEF),CLOCK_SPEF=$(CAPTURE_SPEF)) \
	   $(call layout,scripts/clock_report.tcl,$(CAPTURE_DIR)/clock_slow.log) ) > /dev/null || true,\
	  --clock-report $(CAPTURE_DIR)/clock_slow.txt)

# The fast corner is timed on the early delays and the others on the late.
scan-capture-sdf:
	@test -n "$(CAPTURE_SPEF)" || { echo "scan_capture: FAIL no parasitics of $(LAYOUT_DEF) for the delays"; exit 1; }
	$(call capture,$(CAPTURE_SDF_DIR),@( SDF_ROLE=$(CAPTURE_SDF_ROLE) SDF_DEF=$(LAYOUT_DEF) SDF_SPEF=$(CAPTURE_SPEF) \
	   SDF_OUT=$(CAPTURE_SDF_DIR)/layout.sdf $(call layout,scripts/scan_capture_sdf.tcl,$(CAPTURE_SDF_DIR)/sdf.log) ) \
	  || { echo "scan_capture: FAIL no delays from $(LAYOUT_DEF) in $(CAPTURE_SDF_DIR)/sdf.log"; exit 1; },\
	  --sdf $(CAPTURE_SDF_DIR)/layout.sdf --sdf-corner $(if $(filter fast,$(CAPTURE_SDF_ROLE)),MINIMUM,MAXIMUM))

# The bad chain file is the layout's own with the two registers of the case
# swapped, so it follows the layout under test.
scan-capture-selftest:
	@rm -rf $(SELFTEST_DIR)/capture_*
	$(call expect,capture_good,pass,^scan_capture: PASS,scan-capture)
	@mkdir -p $(SELFTEST_DIR)/capture_swapped_input
	@awk 'NR == FNR { if ($$1 !~ /^#/) { pair[$$1] = $$2; pair[$$2] = $$1 }; next } ($$2 in pair) { $$2 = pair[$$2] } 1' \
	  $(CAPTURE_CASES)/swapped_pair.txt $(LAYOUT_CHAINS) > $(SELFTEST_DIR)/capture_swapped_input/scan_chains.txt
	@! cmp -s $(LAYOUT_CHAINS) $(SELFTEST_DIR)/capture_swapped_input/scan_chains.txt \
	  || { echo "scan-capture-selftest: FAIL the pair of $(CAPTURE_CASES)/swapped_pair.txt is not in $(LAYOUT_CHAINS)"; exit 1; }
	$(call expect,capture_swapped,fail,^scan_capture: FAIL pattern [0-9]*: [0-9]* of [0-9]* registers differ from the RTL next state,scan-capture LAYOUT_NETLIST=$(SELFTEST_DIR)/capture_good/capture/layout.v LAYOUT_CHAINS=$(SELFTEST_DIR)/capture_swapped_input/scan_chains.txt)
	@mkdir -p $(SELFTEST_DIR)/capture_spare_input
	@sed 's/^\( *\)TIELOx1_ASAP7_75t_R spare_0_tie (\.L(/\1TIEHIx1_ASAP7_75t_R spare_0_tie (.H(/' \
	  $(SELFTEST_DIR)/capture_good/capture/layout.v > $(SELFTEST_DIR)/capture_spare_input/layout.v
	@! cmp -s $(SELFTEST_DIR)/capture_good/capture/layout.v $(SELFTEST_DIR)/capture_spare_input/layout.v \
	  || { echo "scan-capture-selftest: FAIL no tie cell spare_0_tie in the layout's netlist"; exit 1; }
	$(call expect,capture_spare,fail,^scan_capture: FAIL pattern [0-9]*: [0-9]* of [0-9]* spare flops differ from their tied value,scan-capture LAYOUT_NETLIST=$(SELFTEST_DIR)/capture_spare_input/layout.v)
	@mkdir -p $(SELFTEST_DIR)/capture_off_chain_input
	@$(PYTHON) $(CAPTURE_CASES)/unchain_spare.py --netlist $(SELFTEST_DIR)/capture_good/capture/layout.v \
	  --chains $(LAYOUT_CHAINS) --case $(CAPTURE_CASES)/off_chain_spare.txt \
	  --out-netlist $(SELFTEST_DIR)/capture_off_chain_input/layout.v \
	  --out-chains $(SELFTEST_DIR)/capture_off_chain_input/scan_chains.txt
	$(call expect,capture_off_chain,fail,^scan_capture: FAIL 1 spare flops of .* are in no chain. first $(shell awk '!/^#/ { print $$1 }' $(CAPTURE_CASES)/off_chain_spare.txt),scan-capture LAYOUT_NETLIST=$(SELFTEST_DIR)/capture_off_chain_input/layout.v LAYOUT_CHAINS=$(SELFTEST_DIR)/capture_off_chain_input/scan_chains.txt)
	$(call expect,capture_missing,fail,^scan_capture: FAIL .* is missing,scan-capture LAYOUT_DEF=$(CASES)/none.def)
	@echo "scan-capture-selftest: PASS"

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# Both ties of every METAL bit in the layout, one of them driving the bit.
# The value that the wiring gives must equal the RTL's, or REVISION_EXPECT.
REVISION_CASES  := tests/cases/revision
REVISION_EXPECT ?=

.PHONY: check-revision revision-selftest

check-revision:
	@$(call bounded,check_revision,$(PYTHON) scripts/check_revision.py --def $(LAYOUT_DEF) \
	  $(if $(REVISION_EXPECT),--expect $(REVISION_EXPECT),--rtl rtl/rsse_pkg.sv))

revision-selftest:
	@rm -rf $(SELFTEST_DIR)/revision_*
	$(call expect,revision_good,pass,^check_revision: PASS 16 ties. METAL 0x05,check-revision LAYOUT_DEF=$(REVISION_CASES)/good_05.def REVISION_EXPECT=05)
	$(call expect,revision_other_value,fail,^check_revision: FAIL wiring gives METAL 0x05. 0x5A expected,check-revision LAYOUT_DEF=$(REVISION_CASES)/good_05.def REVISION_EXPECT=5A)
	$(call expect,revision_missing,fail,^check_revision: FAIL bit 3: tie-high cell is missing,check-revision LAYOUT_DEF=$(REVISION_CASES)/missing_tie.def REVISION_EXPECT=05)
	$(call expect,revision_both,fail,^check_revision: FAIL bit 6: both ties are connected,check-revision LAYOUT_DEF=$(REVISION_CASES)/both_connected.def REVISION_EXPECT=05)
	$(call expect,revision_neither,fail,^check_revision: FAIL bit 1: neither tie drives a load,check-revision LAYOUT_DEF=$(REVISION_CASES)/neither_connected.def REVISION_EXPECT=05)
	$(call expect,revision_truncated,fail,^check_revision: FAIL NETS section does not end,check-revision LAYOUT_DEF=$(REVISION_CASES)/truncated.def REVISION_EXPECT=05)
	$(call expect,revision_missing_file,fail,^check_revision: FAIL .* is missing,check-revision LAYOUT_DEF=$(CASES)/none.def)
	@echo "revision-selftest: PASS"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The creation list is written by the scan step beside the layout's stages.
LAYOUT_SPARES  ?= $(dir $(LAYOUT_DEF))spares.txt
SPARE_CASES    := tests/cases/spares
SPARE_CONSUMED ?=

.PHONY: spare-distance spare-distance-selftest

spare-distance:
	@$(call bounded,spare_distance,$(PYTHON) scripts/spare_distance.py --def $(LAYOUT_DEF) --spares $(LAYOUT_SPARES) \
	  --chains $(LAYOUT_CHAINS) --platform $(PLATFORM_DIR) $(if $(SPARE_CONSUMED),--consumed $(SPARE_CONSUMED)))

# Power of the spare cells at TT on the layout's parasitics, for the record.
# It is no check and stays out of make checks.
SPARE_POWER_SPEF ?= $(basename $(LAYOUT_DEF)).spef
SPARE_POWER_DIR  := $(CHECKS_DIR)/spare_power

.PHONY: spare-power
spare-power: LAYOUT_TIMEOUT = $(CHECK_TIMEOUT)
spare-power:
	@rm -rf $(SPARE_POWER_DIR)
	@mkdir -p $(SPARE_POWER_DIR)
	@( POWER_DEF=$(LAYOUT_DEF) POWER_SPEF=$(SPARE_POWER_SPEF) POWER_SPARES=$(LAYOUT_SPARES) \
	   $(call layout,scripts/spare_power.tcl,$(SPARE_POWER_DIR)/power.log) ) > /dev/null \
	  || { grep "^spare_power: FAIL" $(SPARE_POWER_DIR)/power.log \
	       || echo "spare_power: FAIL no result, log $(SPARE_POWER_DIR)/power.log"; exit 1; }
	@sed -n '/^Kind /,/^spare_power:/p' $(SPARE_POWER_DIR)/power.log

# The small cases, with and without an ECO's nets, then the layout's own
# DEF with its last group taken out. The cases keep a folder of their own,
# which the other self-tests do not clear.
checks-selftest: spare-distance-selftest
spare-distance-selftest: SELFTEST_DIR := $(CHECKS_DIR)/selftest_spares
spare-distance-selftest:
	@rm -rf $(SELFTEST_DIR)
	$(call expect,spare_good,pass,^spare_distance: PASS,spare-distance LAYOUT_DEF=$(SPARE_CASES)/good.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/scan_chains.txt)
	$(call expect,spare_removed,fail,^spare_distance: FAIL 5 spare cells are missing,spare-distance LAYOUT_DEF=$(SPARE_CASES)/group_removed.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/scan_chains.txt)
	$(call expect,spare_far,fail,^spare_distance: FAIL core_clk: register u_trellis.core_far lies,spare-distance LAYOUT_DEF=$(SPARE_CASES)/far_register.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/scan_chains.txt)
	$(call expect,spare_moved,fail,^spare_distance: FAIL spare spare_0_nand2 stands at,spare-distance LAYOUT_DEF=$(SPARE_CASES)/moved.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/scan_chains.txt)
	$(call expect,spare_resized,fail,^spare_distance: FAIL spare spare_1_nand2 is NAND2x1,spare-distance LAYOUT_DEF=$(SPARE_CASES)/resized.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/scan_chains.txt)
	$(call expect,spare_missing,fail,^spare_distance: FAIL .* is missing,spare-distance LAYOUT_DEF=$(CASES)/none.def)
	$(call expect,eco_good,pass,^spare_distance: PASS,spare-distance LAYOUT_DEF=$(SPARE_CASES)/eco_good.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/eco_chains.txt SPARE_CONSUMED=$(SPARE_CASES)/eco_consumed.txt)
	$(call expect,eco_used_flop,fail,^spare_distance: FAIL core_clk: register u_traceback.core_c lies .* from the nearest unused spare flop of its clock,spare-distance LAYOUT_DEF=$(SPARE_CASES)/eco_used_flop.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/eco_chains.txt SPARE_CONSUMED=$(SPARE_CASES)/eco_used_flop_consumed.txt)
	$(call expect,eco_unlisted,fail,^spare_distance: FAIL spare spare_0_nand2 is used in the layout .* and missing from,spare-distance LAYOUT_DEF=$(SPARE_CASES)/eco_good.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/eco_chains.txt SPARE_CONSUMED=$(SPARE_CASES)/eco_unlisted_consumed.txt)
	$(call expect,eco_free_listed,fail,^spare_distance: FAIL spare spare_1_nand2 is listed as consumed in .* and free in the layout,spare-distance LAYOUT_DEF=$(SPARE_CASES)/eco_good.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/eco_chains.txt SPARE_CONSUMED=$(SPARE_CASES)/eco_free_listed_consumed.txt)
	$(call expect,eco_no_nets,fail,^spare_distance: FAIL .* no complete NETS section,spare-distance LAYOUT_DEF=$(SPARE_CASES)/good.def LAYOUT_SPARES=$(SPARE_CASES)/spares.txt LAYOUT_CHAINS=$(SPARE_CASES)/eco_chains.txt SPARE_CONSUMED=$(SPARE_CASES)/eco_consumed.txt)
	@test -f $(LAYOUT_DEF) || { echo "spare-distance-selftest: FAIL $(LAYOUT_DEF) is missing"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)/spare_layout_input
	@last=$$(awk '!/^#/ { group = $$1 } END { print group }' $(LAYOUT_SPARES)); \
	  awk -v group="$$last" 'NR == FNR { if ($$1 == group) { drop[$$2] = 1; count++ }; next } \
	    /^COMPONENTS / { inside = 1; $$2 = $$2 - count } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" { name = $$2; gsub(/\\/, "", name); skip = (name in drop) } \
	    !(inside && skip) { print } inside && skip && /;[ \t]*$$/ { skip = 0 }' \
	  $(LAYOUT_SPARES) $(LAYOUT_DEF) > $(SELFTEST_DIR)/spare_layout_input/group_removed.def
	$(call expect,spare_layout_removed,fail,^spare_distance: FAIL [0-9]* spare cells are missing from the layout,spare-distance LAYOUT_DEF=$(SELFTEST_DIR)/spare_layout_input/group_removed.def LAYOUT_SPARES=$(LAYOUT_SPARES) LAYOUT_CHAINS=$(LAYOUT_CHAINS))
	@echo "spare-distance-selftest: PASS"

# ----------------------------------------------------------------------------
# Spares of a metal-only ECO
# ----------------------------------------------------------------------------

# The ECO's consumed spares come from its layout against the creation list
# and chain file of the released layout. eco-spares writes the list into
# the build, eco-spares-list copies it into the ECO's folder for a commit,
# and spare-distance-eco holds the layout to the committed copy.
ECO_LAYOUT_DEF  ?= $(ECO_DIR)/final.def
ECO_SPARES_LIST ?= $(ECO_SOURCE)/spares_consumed.txt
ECO_REGISTERS   ?= $(ECO_SOURCE)/connections.txt
ECO_CHECKS_DIR  ?= $(BUILD)/checks_eco/$(ECO)
RELEASED_CHAINS := $(FLOW_DIR)/scan_chains_cts.txt
RELEASED_SPARES := $(FLOW_DIR)/spares.txt

.PHONY: eco-spares eco-spares-list spare-distance-eco spare-distance-eco-selftest

eco-spares:
	@mkdir -p $(ECO_DIR)
	@$(call bounded,eco_spares,$(PYTHON) scripts/eco_spares.py --def $(ECO_LAYOUT_DEF) --spares $(RELEASED_SPARES) \
	  --chains $(RELEASED_CHAINS) --title "Spare cells consumed by ECO $(ECO)" --platform $(PLATFORM_DIR) \
	  --out $(ECO_DIR)/spares_consumed.txt)

eco-spares-list: eco-spares
	install -m 644 $(ECO_DIR)/spares_consumed.txt $(ECO_SPARES_LIST)

spare-distance-eco:
	@$(CHECKS_MAKE) spare-distance LAYOUT_DEF=$(ECO_LAYOUT_DEF) LAYOUT_SPARES=$(RELEASED_SPARES) \
	  LAYOUT_CHAINS=$(RELEASED_CHAINS) SPARE_CONSUMED=$(ECO_SPARES_LIST)

# The ECO's own layout against its list with the first consumed spare taken
# out. The small ECO cases run in spare-distance-selftest.
spare-distance-eco-selftest: SELFTEST_DIR := $(CHECKS_DIR)/selftest_eco_spares
spare-distance-eco-selftest:
	@rm -rf $(SELFTEST_DIR)
	@test -f $(ECO_SPARES_LIST) || { echo "spare-distance-eco-selftest: FAIL $(ECO_SPARES_LIST) is missing"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)/eco_layout_input
	@awk '/^consumed/ && !done { done = 1; next } 1' $(ECO_SPARES_LIST) > $(SELFTEST_DIR)/eco_layout_input/spares_consumed.txt
	@! cmp -s $(ECO_SPARES_LIST) $(SELFTEST_DIR)/eco_layout_input/spares_consumed.txt \
	  || { echo "spare-distance-eco-selftest: FAIL $(ECO_SPARES_LIST) names no consumed spare"; exit 1; }
	$(call expect,eco_layout_unlisted,fail,^spare_distance: FAIL spare .* is used in the layout .* and missing from,spare-distance-eco ECO_SPARES_LIST=$(SELFTEST_DIR)/eco_layout_input/spares_consumed.txt)
	@echo "spare-distance-eco-selftest: PASS"

# ----------------------------------------------------------------------------
# Scan of a metal-only ECO
# ----------------------------------------------------------------------------

# The chains of the released layout run through the ECO's netlist. Every
# register is expected as the patched copy of the RTL, a spare flop with a
# register line in the ECO's connections as its RTL register, and every
# other spare flop its tied value.
ECO_SCAN = LAYOUT_DEF=$(ECO_LAYOUT_DEF) LAYOUT_CHAINS=$(RELEASED_CHAINS) CAPTURE_SPARES=$(RELEASED_SPARES) \
  CAPTURE_DESIGN=$(ECO_DESIGN)/design.json CAPTURE_REGISTERS=$(ECO_REGISTERS) CAPTURE_CONSUMED=$(ECO_SPARES_LIST) \
  CHECKS_DIR=$(ECO_CHECKS_DIR)

.PHONY: scan-shift-eco scan-capture-eco scan-capture-sdf-eco

scan-shift-eco:
	@$(CHECKS_MAKE) scan-shift $(ECO_SCAN)

# Four patterns assert the ring reset in three and leave the hold path of a
# one-bit ECO register unseen, so the untimed test loads more.
ECO_CAPTURE_PATTERNS ?= 32

scan-capture-eco:
	@$(CHECKS_MAKE) scan-capture $(ECO_SCAN) CAPTURE_PATTERNS=$(ECO_CAPTURE_PATTERNS)

scan-capture-sdf-eco:
	@$(CHECKS_MAKE) scan-capture-sdf $(ECO_SCAN)

# The used spare flop must be named as its RTL register, and without that
# name the test must see it leave its tied value.
.PHONY: scan-capture-eco-selftest
scan-capture-eco-selftest: SELFTEST_DIR := $(ECO_CHECKS_DIR)/selftest
scan-capture-eco-selftest:
	@rm -rf $(SELFTEST_DIR)
	$(call expect,capture_eco_good,pass,^scan_capture: PASS,scan-capture-eco ECO_CHECKS_DIR=$(SELFTEST_DIR)/capture_eco_good)
	$(call expect,capture_eco_unnamed,fail,^scan_capture: FAIL spare flop .* is consumed in .* and has no register line,scan-capture-eco ECO_REGISTERS= ECO_CHECKS_DIR=$(SELFTEST_DIR)/capture_eco_unnamed)
	$(call expect,capture_eco_as_spare,fail,^scan_capture: FAIL pattern [0-9]*: [0-9]* of [0-9]* spare flops differ from their tied value,scan-capture-eco ECO_REGISTERS= ECO_SPARES_LIST= ECO_CHECKS_DIR=$(SELFTEST_DIR)/capture_eco_as_spare)
	@echo "scan-capture-eco-selftest: PASS"

# ----------------------------------------------------------------------------
# ECO configuration
# ----------------------------------------------------------------------------

# The ECO's configuration repeats the block's design sections, which must
# stay equal. The self-test changes one port budget in a copy.
.PHONY: eco-config eco-config-selftest

eco-config:
	$(PYTHON) scripts/check_eco_config.py --block signoff/rsse.toml --eco signoff/rsse_eco.toml

eco-config-selftest:
	@mkdir -p $(BUILD)/selftest
	sed 's/input_pct = \[0, 45\]/input_pct = [0, 40]/' signoff/rsse_eco.toml > $(BUILD)/selftest/drifted_eco.toml
	! cmp -s signoff/rsse_eco.toml $(BUILD)/selftest/drifted_eco.toml
	! $(PYTHON) scripts/check_eco_config.py --block signoff/rsse.toml --eco $(BUILD)/selftest/drifted_eco.toml \
	  > $(BUILD)/selftest/drifted_eco.txt
	grep "^check_eco_config: FAIL timing differs" $(BUILD)/selftest/drifted_eco.txt
	@echo "eco-config-selftest: PASS"
