# ============================================================================
# pair.mk  Block views, two-copy harness and cross-level checks
# ============================================================================

# Included by the top-level Makefile, whose variables, stamp function and tool
# functions it uses.

PAIR_DIR      ?= $(BUILD)/pair
PAIR_SYNTH    ?= $(PAIR_DIR)/synth
VIEWS_DIR     ?= $(BUILD)/views
STANDIN_DIR   ?= $(PAIR_DIR)/standin
BLOCK_ROUTED  ?= $(FLOW_DIR)/final.odb
BLOCK_GDS     ?= $(FLOW_DIR)/final.gds
BLOCK_CTS     ?= $(FLOW_DIR)/7_cts.odb
STANDIN_DB    := $(PAIR_DIR)/block/7_cts.odb

# The harness of a metal-only ECO reads the design file of the patched copy
# and keeps its feed points in its own configuration (flow/eco_pair.mk).
PAIR_DESIGN   ?= designs/rsse_pair.json
PAIR_CONFIG   ?= signoff/rsse_pair.toml

# PAIR_STANDIN=1 builds the harness on stand-in views written from a copy of
# the block's clock tree database, before the block is routed. They have the
# tree but only estimated wires, and no GDS.
ifeq ($(PAIR_STANDIN),1)
PAIR_VIEWS     := $(STANDIN_DIR)
PAIR_VIEW_STEM := rsse_standin
PAIR_VIEW_DB   := $(STANDIN_DB)
PAIR_FLOW_DIR  ?= $(PAIR_DIR)/flow_standin
else
PAIR_VIEWS     := $(VIEWS_DIR)
PAIR_VIEW_STEM := rsse
PAIR_VIEW_DB   := $(BLOCK_ROUTED)
PAIR_FLOW_DIR  ?= $(PAIR_DIR)/flow
endif
FLAT_DIR  := $(PAIR_FLOW_DIR)/flat
FAULT_DIR := $(PAIR_FLOW_DIR)/faults

export PAIR_BUILD   := $(PAIR_FLOW_DIR)
export PAIR_NETLIST := $(PAIR_SYNTH)/rsse_pair.v
export PAIR_VIEWS PAIR_VIEW_STEM

pair_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(PAIR_DESIGN)")); print(" ".join($(1)))')

PAIR_RTL    := $(call pair_list,d["files"])
PAIR_SDC    := constraints/rsse_pair_func.sdc constraints/rsse_pair_shift.sdc constraints/rsse_pair_clocks.tcl
PAIR_COMMON := flow/settings.tcl flow/libs.tcl flow/pair/settings.tcl flow/pair/libs.tcl $(PAIR_SDC)
VIEW_LIBS    = $(foreach corner,SS TT FF,$(PAIR_VIEWS)/$(PAIR_VIEW_STEM)_$(corner).lib)
VIEW_FILES   = $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).lef $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).v $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).spef $(VIEW_LIBS)
VIEW_STEPS  := abstract slow typical fast

KIT_DIR   := $(PLATFORM_DIR)
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS   := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

CHECK_PINS = $(PYTHON) scripts/check_pins.py --cell rsse --south u_copy0 --north u_copy1

.PHONY: views standin pair-netlist pair-floorplan pair-pdn pair-place pair-route pair-gds pair-ir \
        pair-early pair-signoff pair-checks check-feed-points check-pins flat-timing abutment-hold \
        pair-arrivals check-arrivals pair-faults

# ----------------------------------------------------------------------------
# Views of the block
# ----------------------------------------------------------------------------

# Each step runs in a session of its own, so each timing model sees one corner.
views: $(VIEWS_DIR)/views.done
standin: $(STANDIN_DIR)/views.done

$(VIEWS_DIR)/views.done: $(BLOCK_ROUTED) scripts/write_views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$(foreach step,$(VIEW_STEPS),VIEW_STEP=$(step) VIEW_DB=$(BLOCK_ROUTED) VIEW_OUT=$(VIEWS_DIR) \
	  $(call layout,scripts/write_views.tcl,$(VIEWS_DIR)/$(step).log) &&) true
	touch $@

# The block's flow rewrites its databases at any time, so the stand-in is
# written from a copy, which is renewed only when the database differs.
$(STANDIN_DB): FORCE
	@test -f $(BLOCK_CTS) || { echo "standin: $(BLOCK_CTS) is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@cmp -s $(BLOCK_CTS) $@ || cp $(BLOCK_CTS) $@

$(STANDIN_DIR)/views.done: $(STANDIN_DB) scripts/write_views.tcl $(FLOW_COMMON)
	@mkdir -p $(STANDIN_DIR)
	$(foreach step,$(VIEW_STEPS),VIEW_STEP=$(step) VIEW_DB=$(STANDIN_DB) VIEW_OUT=$(STANDIN_DIR) VIEW_STANDIN=1 \
	  $(call layout,scripts/write_views.tcl,$(STANDIN_DIR)/$(step).log) &&) true
	touch $@

$(VIEW_FILES): $(PAIR_VIEWS)/views.done ;

# ----------------------------------------------------------------------------
# Netlist of the harness
# ----------------------------------------------------------------------------

# The copies are instances of the block's slow view, so the harness netlist
# holds them and nothing else.
pair-netlist: $(PAIR_NETLIST)

$(PAIR_SYNTH)/inputs.sha: FORCE
	$(call stamp,$@,$(PAIR_DESIGN) $(PAIR_RTL))

$(PAIR_NETLIST): $(PAIR_SYNTH)/inputs.sha $(PAIR_VIEWS)/$(PAIR_VIEW_STEM)_SS.lib
	$(if $(value harness_netlist),,@echo "pair-netlist: the tool layer defines no harness_netlist"; exit 1)
	$(call harness_netlist,rsse_pair,rsse,$(PAIR_VIEWS)/$(PAIR_VIEW_STEM)_SS.lib,$@,$(PAIR_RTL))

# ----------------------------------------------------------------------------
# Layout of the harness
# ----------------------------------------------------------------------------

pair-floorplan: $(PAIR_FLOW_DIR)/1_floorplan.odb
pair-pdn: check-feed-points
pair-place: $(PAIR_FLOW_DIR)/3_place.odb
pair-route: $(PAIR_FLOW_DIR)/final.odb check-arrivals
pair-gds: $(PAIR_FLOW_DIR)/final.gds

$(PAIR_FLOW_DIR)/1_floorplan.sha: $(PAIR_NETLIST) $(PAIR_VIEWS)/views.done FORCE
	$(call stamp,$@,$(PAIR_COMMON) flow/pair/floorplan.tcl $(PAIR_NETLIST) $(VIEW_FILES))
$(PAIR_FLOW_DIR)/1_floorplan.odb: $(PAIR_FLOW_DIR)/1_floorplan.sha
	$(call layout,flow/pair/floorplan.tcl,$(PAIR_FLOW_DIR)/1_floorplan.log)

$(PAIR_FLOW_DIR)/2_pdn.sha: $(PAIR_FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(PAIR_COMMON) flow/pair/pdn.tcl $(PAIR_FLOW_DIR)/1_floorplan.odb)
$(PAIR_FLOW_DIR)/2_pdn.odb: $(PAIR_FLOW_DIR)/2_pdn.sha
	$(call layout,flow/pair/pdn.tcl,$(PAIR_FLOW_DIR)/2_pdn.log)

$(PAIR_FLOW_DIR)/3_place.sha: $(PAIR_FLOW_DIR)/2_pdn.odb FORCE
	$(call stamp,$@,$(PAIR_COMMON) flow/pair/place.tcl $(PAIR_FLOW_DIR)/2_pdn.odb)
$(PAIR_FLOW_DIR)/3_place.odb: $(PAIR_FLOW_DIR)/3_place.sha
	$(call layout,flow/pair/place.tcl,$(PAIR_FLOW_DIR)/3_place.log)

$(PAIR_FLOW_DIR)/final.sha: $(PAIR_FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$@,$(PAIR_COMMON) flow/pair/route.tcl $(PAIR_FLOW_DIR)/3_place.odb)
$(PAIR_FLOW_DIR)/final.odb: $(PAIR_FLOW_DIR)/final.sha
	$(call layout,flow/pair/route.tcl,$(PAIR_FLOW_DIR)/final.log)

$(PAIR_FLOW_DIR)/%.def: $(PAIR_FLOW_DIR)/%.odb ;
$(PAIR_FLOW_DIR)/final.v $(PAIR_FLOW_DIR)/final.spef: $(PAIR_FLOW_DIR)/final.odb ;

# The stand-in has no GDS of the block, so its harness GDS cannot be made.
$(PAIR_FLOW_DIR)/final.gds: $(PAIR_FLOW_DIR)/final.def $(BLOCK_GDS) flow/pair/gds.py
	timeout 1200 $(PYTHON) flow/pair/gds.py --def $< --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(abspath $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).lef),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(BLOCK_GDS),--gds $(gds)) --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' \
	  --out $@

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The sign-off configuration holds a copy of the feed points that the grid
# step derives, which must not fall behind the grid.
check-feed-points: $(PAIR_FLOW_DIR)/2_pdn.odb
	@sed -n '/^# FEED POINTS BEGIN/,/^# FEED POINTS END/p' $(PAIR_CONFIG) | grep '^sources' \
	  > $(PAIR_FLOW_DIR)/feed_points.committed
	@grep '^sources' $(PAIR_FLOW_DIR)/feed_points.toml | cmp -s - $(PAIR_FLOW_DIR)/feed_points.committed \
	  || { echo "check-feed-points: $(PAIR_CONFIG) differs from $(PAIR_FLOW_DIR)/feed_points.toml"; exit 1; }
	@echo "check-feed-points: $$(grep -o '"M9"' $(PAIR_FLOW_DIR)/feed_points.committed | wc -l) feed points agree"

# Drop of the chip grid at the copies' planning power, an estimate
pair-ir: $(PAIR_FLOW_DIR)/final.odb
	$(call layout,flow/pair/ir.tcl,$(PAIR_FLOW_DIR)/ir.log)
	@grep "^Net\|^Worstcase IR\|^Percentage" $(PAIR_FLOW_DIR)/ir.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

pair-early: $(PAIR_FLOW_DIR)/3_place.def check-feed-points
	timeout 3600 signoff run signoff/rsse_pair.toml --early $< -D views=$(PAIR_VIEWS) \
	  -D view_stem=$(PAIR_VIEW_STEM) --out $(PAIR_DIR)/signoff_early

pair-signoff: $(PAIR_FLOW_DIR)/final.gds check-feed-points
	timeout 10800 signoff run signoff/rsse_pair.toml $(SIGNOFF_FLAGS) --out $(PAIR_DIR)/signoff

# ----------------------------------------------------------------------------
# Cross-level checks
# ----------------------------------------------------------------------------

pair-checks: check-pins check-arrivals flat-timing abutment-hold

check-pins: $(PAIR_FLOW_DIR)/final.def
	$(CHECK_PINS) --lef $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).lef --def $< > $(PAIR_FLOW_DIR)/check_pins.txt \
	  || { grep -m 20 "MISS\|no pin" $(PAIR_FLOW_DIR)/check_pins.txt; exit 1; }
	@tail -1 $(PAIR_FLOW_DIR)/check_pins.txt

# Each corner and mode takes two sessions, the flat one and the one on the
# views, which compares the two.
flat-timing: $(PAIR_FLOW_DIR)/final.v $(PAIR_FLOW_DIR)/final.spef $(VIEW_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_timing_* $(FLAT_DIR)/flat_timing.failed
	$(foreach mode,func shift,$(foreach role,slow typical fast, \
	  ( FLAT_MODE=$(mode) FLAT_ROLE=$(role) FLAT_SIDE=flat FLAT_OUT=$(FLAT_DIR) \
	    $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing_$(mode)_$(role)_flat.log) && \
	    FLAT_MODE=$(mode) FLAT_ROLE=$(role) FLAT_SIDE=views FLAT_OUT=$(FLAT_DIR) \
	    $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing_$(mode)_$(role)_views.log) ) \
	  || touch $(FLAT_DIR)/flat_timing.failed;)) true
	@grep -h "^flat_timing:" $(foreach mode,func shift,$(foreach role,slow typical fast,$(FLAT_DIR)/flat_timing_$(mode)_$(role).txt))
	@test ! -f $(FLAT_DIR)/flat_timing.failed

# The worst setup path through one pin, flat and on the views, to trace a
# difference of flat-timing: make flat-path PATH_PIN='u_copy0/scan_in[4]'
# PATH_MODE=shift PATH_ROLE=slow, and PATH_SCAN_EN_FREE=1 for flat timing
# with scan enable free, as the views are written.
PATH_MODE ?= shift
PATH_ROLE ?= slow
PATH_SCAN_EN_FREE ?= 0
flat-path: $(PAIR_FLOW_DIR)/final.v $(PAIR_FLOW_DIR)/final.spef $(VIEW_FILES)
	@test -n "$(PATH_PIN)" || { echo "flat-path: set PATH_PIN"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	$(foreach side,flat views, \
	  FLAT_PATH='$(PATH_PIN)' FLAT_SCAN_EN_FREE=$(if $(filter flat,$(side)),$(PATH_SCAN_EN_FREE),0) \
	    FLAT_MODE=$(PATH_MODE) FLAT_ROLE=$(PATH_ROLE) FLAT_SIDE=$(side) FLAT_OUT=$(FLAT_DIR) \
	    $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_path_$(side).log) &&) true
	@for side in flat views; do echo "flat-path: $$side"; sed -n '/^Startpoint/,/slack (/p' $(FLAT_DIR)/flat_path_$$side.log; done

abutment-hold: $(PAIR_FLOW_DIR)/final.v $(PAIR_FLOW_DIR)/final.spef $(VIEW_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/abutment_hold_* $(FLAT_DIR)/abutment_hold.failed
	$(foreach mode,func shift,$(foreach role,fast slow, \
	  ( FLAT_MODE=$(mode) FLAT_ROLE=$(role) FLAT_OUT=$(FLAT_DIR) \
	    $(call layout,scripts/abutment_hold.tcl,$(FLAT_DIR)/abutment_hold_$(mode)_$(role).log) ) \
	  || touch $(FLAT_DIR)/abutment_hold.failed;)) true
	@grep -h "^abutment_hold:" $(foreach mode,func shift,$(foreach role,fast slow,$(FLAT_DIR)/abutment_hold_$(mode)_$(role).txt))
	@test ! -f $(FLAT_DIR)/abutment_hold.failed

# The copies' clock arrivals and feedthroughs, from the flat side of flat
# timing in functional mode. pair-arrivals writes them into the constraints,
# and check-arrivals fails where the committed file is more than 1 ps off a
# fresh measurement, or a block constraint's feedthrough more than 5 ps.
ARRIVALS_DIR  := $(PAIR_FLOW_DIR)/arrivals
ARRIVALS_FILE := constraints/rsse_pair_clocks.tcl
CLOCK_ARRIVALS = $(PYTHON) scripts/clock_arrivals.py

$(ARRIVALS_DIR)/measured.done: $(PAIR_FLOW_DIR)/final.v $(PAIR_FLOW_DIR)/final.spef $(VIEW_FILES) scripts/flat_timing.tcl
	@mkdir -p $(ARRIVALS_DIR)
	@rm -f $@ $(ARRIVALS_DIR)/flat_timing_*
	$(foreach role,slow typical fast, \
	  FLAT_MODE=func FLAT_ROLE=$(role) FLAT_SIDE=flat FLAT_OUT=$(ARRIVALS_DIR) \
	  $(call layout,scripts/flat_timing.tcl,$(ARRIVALS_DIR)/flat_timing_func_$(role)_flat.log) &&) true
	touch $@

pair-arrivals: $(ARRIVALS_DIR)/measured.done
	$(CLOCK_ARRIVALS) write --flat-dir $(ARRIVALS_DIR) --file $(ARRIVALS_FILE)

check-arrivals: $(ARRIVALS_DIR)/measured.done
	$(CLOCK_ARRIVALS) check --flat-dir $(ARRIVALS_DIR) --file $(ARRIVALS_FILE)

# ----------------------------------------------------------------------------
# Cross-level checks on bad inputs
# ----------------------------------------------------------------------------

# Each check must fail, and fail by its own finding, on a bad input from
# tests/cases/pair. The pin check first passes on the good small case.
PAIR_CASES := tests/cases/pair

pair-faults: $(PAIR_FLOW_DIR)/final.v $(PAIR_FLOW_DIR)/final.spef $(VIEW_FILES) $(ARRIVALS_DIR)/measured.done
	@mkdir -p $(FAULT_DIR)
	$(CHECK_PINS) --lef $(PAIR_CASES)/column.lef --def $(PAIR_CASES)/column.def > $(FAULT_DIR)/pins_good.log
	! $(CHECK_PINS) --lef $(PAIR_CASES)/shifted_pin.lef --def $(PAIR_CASES)/column.def > $(FAULT_DIR)/pins_shifted.log
	grep "^check_pins: MISS u_copy0/sync_out" $(FAULT_DIR)/pins_shifted.log
	! $(CHECK_PINS) --lef $(PAIR_CASES)/column.lef --def $(PAIR_CASES)/raised_copy.def > $(FAULT_DIR)/pins_raised.log
	grep "^check_pins: MISS u_copy1 at" $(FAULT_DIR)/pins_raised.log
	VIEW_STEP=slow VIEW_DB=$(PAIR_VIEW_DB) VIEW_OUT=$(PAIR_VIEWS) VIEW_STANDIN=$(if $(filter 1,$(PAIR_STANDIN)),1,0) \
	  VIEW_EXTRA_SDC=$(PAIR_CASES)/ideal_clocks.sdc VIEW_LIB=$(FAULT_DIR)/ideal_clocks_SS.lib \
	  $(call layout,scripts/write_views.tcl,$(FAULT_DIR)/ideal_clocks_view.log)
	FLAT_MODE=func FLAT_ROLE=slow FLAT_SIDE=flat FLAT_OUT=$(FAULT_DIR) \
	  $(call layout,scripts/flat_timing.tcl,$(FAULT_DIR)/flat_timing_flat.log)
	! FLAT_MODE=func FLAT_ROLE=slow FLAT_SIDE=views FLAT_OUT=$(FAULT_DIR) FLAT_BLOCK_LIB=$(FAULT_DIR)/ideal_clocks_SS.lib \
	  $(call layout,scripts/flat_timing.tcl,$(FAULT_DIR)/flat_timing_views.log)
	grep -c " MISS$$" $(FAULT_DIR)/flat_timing_func_slow.txt
	FLAT_MODE=shift FLAT_ROLE=slow FLAT_SIDE=flat FLAT_OUT=$(FAULT_DIR) \
	  $(call layout,scripts/flat_timing.tcl,$(FAULT_DIR)/flat_timing_shift_flat.log)
	! FLAT_MODE=shift FLAT_ROLE=slow FLAT_SIDE=views FLAT_OUT=$(FAULT_DIR) FLAT_PENDING=$(PAIR_CASES)/pending_short \
	  $(call layout,scripts/flat_timing.tcl,$(FAULT_DIR)/flat_timing_shift_views.log)
	grep -c " MISS$$" $(FAULT_DIR)/flat_timing_shift_slow.txt
	! FLAT_MODE=func FLAT_ROLE=fast FLAT_OUT=$(FAULT_DIR) FLAT_NORTH_SPEF_EXTRA=$(PAIR_CASES)/heavy_north_ring_clock.spef \
	  $(call layout,scripts/abutment_hold.tcl,$(FAULT_DIR)/abutment_hold.log)
	grep -c " MISS$$" $(FAULT_DIR)/abutment_hold_func_fast.txt
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"core_clk_c0_io ([0-9.]+)", lambda m: f"core_clk_c0_io {float(m.group(1)) + 2.0:.1f}", text, count=1), end="")' \
	  $(ARRIVALS_FILE) > $(FAULT_DIR)/stale_clocks.tcl
	! $(CLOCK_ARRIVALS) check --flat-dir $(ARRIVALS_DIR) --file $(FAULT_DIR)/stale_clocks.tcl > $(FAULT_DIR)/stale_clocks.log
	grep "^clock_arrivals: MISS slow arrival core_clk_c0_io" $(FAULT_DIR)/stale_clocks.log
	@echo "pair-faults: each cross-level check failed on its bad input"
