# ============================================================================
# Makefile  Build, layout and checks of the rsse block
# ============================================================================

# A stage runs again only when the content of one of its inputs changes. Each
# stage has a stamp file of input hashes that is rewritten only when a hash
# differs, and the stage depends on that stamp, not on the inputs' dates. The
# stamp depends on the stage before, so that one is brought up to date first.

THREADS      ?= 6
BUILD        ?= build
SYNTH_DIR    ?= $(BUILD)/synth
FLOW_DIR     ?= $(BUILD)/flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

export THREADS FLOW_HOME
export FLOW_BUILD   := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_DIR)/rsse.v

include tools/tools.mk

design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL         := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
MODELS      := $(wildcard tb/models/*.sv)
SDC_FUNC    := constraints/rsse_func.sdc
FLOW_COMMON := flow/settings.tcl flow/libs.tcl $(SDC_FUNC)

# $(call stamp,STAMP,FILES)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: all synth floorplan place cts route eco gds early check-floorplan floorplan-selftest gate gate-selftest picture readme-picture worst-paths signoff lint bench function model-check ci clean FORCE

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/rsse.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL) $(SDC_FUNC) tools/synth.tcl)

$(SYNTH_DIR)/rsse.v: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,rsse,$(SYNTH_DIR),$(SDC_FUNC),$(RTL))

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/1_floorplan.sha: $(SYNTH_DIR)/rsse.v FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/floorplan.tcl $(SYNTH_DIR)/rsse.v)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_macros.sha: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/macros.tcl $(FLOW_DIR)/1_floorplan.odb)
$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/2_macros.sha
	$(call layout,flow/macros.tcl,$(FLOW_DIR)/2_macros.log)

$(FLOW_DIR)/3_pins.sha: $(FLOW_DIR)/2_macros.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/pins.tcl $(FLOW_DIR)/2_macros.odb)
$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/3_pins.sha
	$(call layout,flow/pins.tcl,$(FLOW_DIR)/3_pins.log)

$(FLOW_DIR)/4_pdn.sha: $(FLOW_DIR)/3_pins.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_DIR)/3_pins.odb)
$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.sha
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/4_pdn.log)

$(FLOW_DIR)/5_scan.sha: $(FLOW_DIR)/4_pdn.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/scan.tcl flow/spares.tcl $(FLOW_DIR)/4_pdn.odb)
$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/5_scan.sha
	$(call layout,flow/scan.tcl,$(FLOW_DIR)/5_scan.log)

$(FLOW_DIR)/6_place.sha: $(FLOW_DIR)/5_scan.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/place.tcl $(FLOW_DIR)/5_scan.odb)
$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.sha
	$(call layout,flow/place.tcl,$(FLOW_DIR)/6_place.log)

$(FLOW_DIR)/7_cts.sha: $(FLOW_DIR)/6_place.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/cts.tcl $(FLOW_DIR)/6_place.odb)
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.sha
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/7_cts.log)

$(FLOW_DIR)/9_route.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/route.tcl $(FLOW_DIR)/7_cts.odb)
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.sha
	$(call layout,flow/route.tcl,$(FLOW_DIR)/9_route.log)

$(FLOW_DIR)/10_eco.sha: $(FLOW_DIR)/9_route.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/eco.tcl $(FLOW_DIR)/9_route.odb)
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.sha
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/10_eco.log)

$(FLOW_DIR)/11_eco_shift.sha: $(FLOW_DIR)/10_eco.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) constraints/rsse_shift.sdc flow/eco.tcl $(FLOW_DIR)/10_eco.odb)
$(FLOW_DIR)/11_eco_shift.odb: $(FLOW_DIR)/11_eco_shift.sha
	ECO_MODE=shift $(call layout,flow/eco.tcl,$(FLOW_DIR)/11_eco_shift.log)

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/11_eco_shift.odb FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/final.tcl $(FLOW_DIR)/11_eco_shift.odb)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha
	$(call layout,flow/final.tcl,$(FLOW_DIR)/final.log)

# The kit ships the memories as abstracts alone, so their cells stay empty.
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/def2gds.py
	timeout 1800 klayout -zz -r scripts/def2gds.py -rd def=$(FLOW_DIR)/final.def -rd gds=$@ -rd top=rsse \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd empty='^fake' > $(FLOW_DIR)/final_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/final_gds.log; exit 1; }
	tail -1 $(FLOW_DIR)/final_gds.log

# The final stage writes its DEF, netlist and parasitics beside its database,
# as every stage writes its DEF.
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# The tree stage stitches the scan chains again and writes their order.
$(FLOW_DIR)/scan_chains_cts.txt: $(FLOW_DIR)/7_cts.odb ;

# Each stage's DEF is written beside its database.
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(FLOW_DIR)/6_place.def
	timeout 3600 signoff run signoff/rsse.toml --early $(FLOW_DIR)/6_place.def --out $(BUILD)/signoff_early

check-floorplan: $(FLOW_DIR)/6_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/6_place.def --settings flow/settings.tcl \
	  --chains $(FLOW_DIR)/scan_chains.txt --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/rsse.v

# The same check on a copy of the layout with one memory turned a quarter,
# and on a netlist of the memories alone, both of which it must refuse
floorplan-selftest: $(FLOW_DIR)/6_place.def
	mkdir -p $(BUILD)/selftest
	sed '0,/\(fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;/s//\1 E ;/' $(FLOW_DIR)/6_place.def > $(BUILD)/selftest/turned.def
	! cmp -s $(FLOW_DIR)/6_place.def $(BUILD)/selftest/turned.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/selftest/turned.def --settings flow/settings.tcl \
	  --chains $(FLOW_DIR)/scan_chains.txt --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/rsse.v
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/6_place.def --settings flow/settings.tcl \
	  --chains $(FLOW_DIR)/scan_chains.txt --platform $(PLATFORM_DIR) --netlist tests/cases/floorplan/macros_only.v

# Final slack, the final stage's counts and router markers against
# signoff/pending
gate: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/ci_gate.py --report $(FLOW_DIR)/final.log --drc $(FLOW_DIR)/11_eco_shift_drc.rpt

# The gate on each hand-written case: REPORT MARKERS PENDING VERDICT
GATE_CASES := \
  negative_hold.log         clean.rpt   pending_empty          fail \
  missing_corner.log        clean.rpt   pending_empty          fail \
  slow_only.log             clean.rpt   pending_empty          fail \
  clean.log                 markers.rpt pending_empty          fail \
  missing_count.log         clean.rpt   pending_empty          fail \
  unconstrained.log         clean.rpt   pending_empty          fail \
  unmatched.log             clean.rpt   pending_empty          fail \
  illegal_macro.log         clean.rpt   pending_empty          fail \
  unconnected_supply.log    clean.rpt   pending_empty          fail \
  unrouted.log              clean.rpt   pending_empty          fail \
  more_unconstrained.log    clean.rpt   pending_unconstrained  fail \
  clean.log                 clean.rpt   pending_unconstrained  fail \
  worse_hold.log            clean.rpt   pending_hold           fail \
  negative_hold.log         clean.rpt   pending_no_figure      fail \
  listed_unconstrained.log  clean.rpt   pending_unconstrained  pass \
  negative_hold.log         clean.rpt   pending_hold           pass \
  clean.log                 clean.rpt   pending_empty          pass

gate-selftest:
	@mkdir -p $(BUILD); set -- $(GATE_CASES); failed=0; \
	while [ $$# -ge 4 ]; do \
	  if $(PYTHON) scripts/ci_gate.py --report tests/cases/gate/$$1 --drc tests/cases/gate/$$2 \
	    --pending tests/cases/gate/$$3 > $(BUILD)/gate_case.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  if [ $$verdict = $$4 ]; then echo "gate-selftest: $$1 $$2 $$3 $$verdict"; \
	  else echo "gate-selftest: MISS $$1 $$2 $$3 $$verdict, $$4 expected"; cat $(BUILD)/gate_case.log; failed=1; fi; \
	  shift 4; \
	done; \
	test $$failed -eq 0

# Picture of the final layout
picture: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_OUT=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# The picture in the README, drawn from the final layout
readme-picture: $(FLOW_DIR)/final.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_OUT=doc/layout.png PICTURE_WIDTH=800 FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen timeout 900 openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# Ten worst setup paths at SS in functional mode and ten worst hold paths at
# FF in each mode, on the parasitics of the last sign-off run of each level,
# and the block's ten worst hold paths from the ring inputs
PATHS_DIR := $(BUILD)/paths
BLOCK_SIGNOFF_SPEF = $(BUILD)/signoff/rsse/parasitics
PAIR_SIGNOFF_SPEF  = $(PAIR_DIR)/signoff/parasitics

# $(call worst_paths,DESIGN,DATABASE,SPEF_DIR,ROLE,MODE,DELAY)
define worst_paths
PATHS_DESIGN=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3)/$(if $(filter slow,$(4)),SS,FF).spef PATHS_ROLE=$(4) \
	  PATHS_MODE=$(5) PATHS_DELAY=$(6) PATHS_OUT=$(PATHS_DIR)/$(1)_$(5)_$(4)_$(6).txt \
	  $(call layout,scripts/worst_paths.tcl,$(PATHS_DIR)/$(1)_$(5)_$(4)_$(6).log)
endef

worst-paths:
	@mkdir -p $(PATHS_DIR)
	$(foreach design,rsse rsse_pair, \
	  $(call worst_paths,$(design),$(if $(filter rsse,$(design)),$(FLOW_DIR)/final.odb,$(PAIR_FLOW_DIR)/final.odb),$(if $(filter rsse,$(design)),$(BLOCK_SIGNOFF_SPEF),$(PAIR_SIGNOFF_SPEF)),slow,func,max) && \
	  $(call worst_paths,$(design),$(if $(filter rsse,$(design)),$(FLOW_DIR)/final.odb,$(PAIR_FLOW_DIR)/final.odb),$(if $(filter rsse,$(design)),$(BLOCK_SIGNOFF_SPEF),$(PAIR_SIGNOFF_SPEF)),fast,func,min) && \
	  $(call worst_paths,$(design),$(if $(filter rsse,$(design)),$(FLOW_DIR)/final.odb,$(PAIR_FLOW_DIR)/final.odb),$(if $(filter rsse,$(design)),$(BLOCK_SIGNOFF_SPEF),$(PAIR_SIGNOFF_SPEF)),fast,shift,min) &&) true
	$(foreach mode,func shift, \
	  PATHS_FROM='ring_in* sync_in' PATHS_DESIGN=rsse PATHS_DB=$(FLOW_DIR)/final.odb PATHS_SPEF=$(BLOCK_SIGNOFF_SPEF)/FF.spef \
	  PATHS_ROLE=fast PATHS_MODE=$(mode) PATHS_DELAY=min PATHS_OUT=$(PATHS_DIR)/rsse_$(mode)_fast_min_ring.txt \
	  $(call layout,scripts/worst_paths.tcl,$(PATHS_DIR)/rsse_$(mode)_fast_min_ring.log) &&) true

lint:
	timeout 600 verilator --lint-only -Wall --top-module rsse $(RTL) $(MODELS)

bench: $(BUILD)/bench/Vrsse_tb
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  [print(p) for p in d["bench"]["plusargs"]]' | while read -r args; do \
	    echo "bench: $$args"; \
	    timeout 60 $(BUILD)/bench/Vrsse_tb $$args +period_ns=0.851 > $(BUILD)/bench/run.log 2>&1; \
	    grep -v "^- " $(BUILD)/bench/run.log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(BUILD)/bench/run.log \
	      || { tail -5 $(BUILD)/bench/run.log; echo "bench: $$args failed"; exit 1; }; \
	  done

$(BUILD)/bench/Vrsse_tb: $(RTL) $(BENCH_FILES) $(MODELS)
	timeout 1200 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) -Mdir $(BUILD)/bench --top-module rsse_tb \
	  -o Vrsse_tb $(RTL) $(MODELS) $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each in turn, then the
# project's own checks and the column of four from the block's views. A step
# that fails stops the rest. SIGNOFF_FLAGS passes --record or --release to
# every run.
SIGNOFF_FLAGS ?=
signoff: gds views base-layers
	timeout 7200 signoff run signoff/rsse.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rsse
	$(MAKE) checks check-revision gate xcheck scan-capture scan-capture-sdf
	$(MAKE) pair-signoff pair-checks column-timing

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function groups of the sign-off command on the RTL and the testbench
function:
	timeout 3600 signoff run signoff/rsse.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

model-check:
	$(MAKE) -C model check

# Every step runs, and the summary line counts them.
CI_STEPS := model-check function gds gate early check-floorplan floorplan-selftest gate-selftest xcheck xcheck-selftest \
            equiv equiv-selftest checks checks-selftest check-revision revision-selftest scan-capture scan-capture-selftest pair-route check-views check-views-selftest \
            pair-checks pair-faults pair-early column-timing column-faults

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${failures:+ (}$${failures# }$${failures:+)}"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/bench $(BUILD)/signoff_early $(BUILD)/handoff $(BUILD)/check_views

FORCE:

include scripts/checks.mk
include flow/pair/pair.mk
include flow/handoff.mk
include flow/column/column.mk
include scripts/pictures.mk
