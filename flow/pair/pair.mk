# ============================================================================
# pair.mk  Block views, two-copy harness layout and cross-level checks
# ============================================================================

# Included by the top-level Makefile, whose variables, stamp function and tool
# functions it uses. PAIR_STANDIN=1 builds the harness on the stand-in views
# of the placed block in place of the routed block's hand-off views.

PAIR_DIR      ?= $(BUILD)/pair
PAIR_SYNTH    ?= $(PAIR_DIR)/synth
VIEWS_DIR     ?= $(BUILD)/views
STANDIN_DIR   ?= $(PAIR_DIR)/standin
TREE_DIR      ?= $(PAIR_DIR)/standin_tree
BLOCK_ROUTED  ?= $(FLOW_DIR)/final.odb
BLOCK_PLACED  ?= $(FLOW_DIR)/6_place.odb

# PAIR_STANDIN=1 takes the stand-in of the placed block, with ideal clocks,
# and PAIR_STANDIN=tree the stand-in with a clock tree on a copy of it.
ifeq ($(PAIR_STANDIN),1)
PAIR_VIEWS     := $(STANDIN_DIR)
PAIR_VIEW_STEM := rsse_standin
PAIR_FLOW_DIR  ?= $(PAIR_DIR)/flow_standin
FLAT_CLOCKS    := ideal
else ifeq ($(PAIR_STANDIN),tree)
PAIR_VIEWS     := $(TREE_DIR)
PAIR_VIEW_STEM := rsse_standin
PAIR_FLOW_DIR  ?= $(PAIR_DIR)/flow_standin_tree
FLAT_CLOCKS    := propagated
else
PAIR_VIEWS     := $(VIEWS_DIR)
PAIR_VIEW_STEM := rsse
PAIR_FLOW_DIR  ?= $(PAIR_DIR)/flow
FLAT_CLOCKS    := propagated
endif
FLAT_DIR ?= $(PAIR_FLOW_DIR)/flat

export PAIR_BUILD   := $(PAIR_FLOW_DIR)
export PAIR_NETLIST := $(PAIR_SYNTH)/rsse_pair.v
export PAIR_VIEWS PAIR_VIEW_STEM FLAT_CLOCKS

pair_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/rsse_pair.json")); print(" ".join($(1)))')

PAIR_RTL      := $(call pair_list,d["files"])
PAIR_SDC      := constraints/rsse_pair_func.sdc constraints/rsse_pair_shift.sdc
PAIR_COMMON   := flow/settings.tcl flow/libs.tcl flow/pair/settings.tcl flow/pair/libs.tcl $(PAIR_SDC)
VIEW_FILES     = $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).lef $(foreach corner,SS TT FF,$(PAIR_VIEWS)/$(PAIR_VIEW_STEM)_$(corner).lib)
VIEW_STEPS    := abstract slow typical fast

.PHONY: views standin standin-tree pair-netlist pair-floorplan pair-pdn pair-place pair-route \
        pair-early pair-checks pair-faults check-feed-points check-pins flat-timing abutment-hold

# ----------------------------------------------------------------------------
# Views of the block
# ----------------------------------------------------------------------------

# Each step runs in a session of its own, so each timing model sees one corner.
views: $(VIEWS_DIR)/views.done
standin: $(STANDIN_DIR)/views.done
standin-tree: $(TREE_DIR)/views.done

$(VIEWS_DIR)/views.done: $(BLOCK_ROUTED) scripts/write_views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$(foreach step,$(VIEW_STEPS),VIEW_STEP=$(step) VIEW_DB=$(BLOCK_ROUTED) VIEW_OUT=$(VIEWS_DIR) \
	  $(call layout,scripts/write_views.tcl,$(VIEWS_DIR)/$(step).log) &&) true
	touch $@

# The stand-in takes the placed database as it stands. It is stamped, not a
# prerequisite, so that making the stand-in never rebuilds the block.
$(STANDIN_DIR)/inputs.sha: FORCE
	@test -f $(BLOCK_PLACED) || { echo "standin: $(BLOCK_PLACED) is missing"; exit 1; }
	$(call stamp,$@,$(BLOCK_PLACED) scripts/write_views.tcl $(FLOW_COMMON))

$(STANDIN_DIR)/views.done: $(STANDIN_DIR)/inputs.sha
	$(foreach step,$(VIEW_STEPS),VIEW_STEP=$(step) VIEW_DB=$(BLOCK_PLACED) VIEW_OUT=$(STANDIN_DIR) VIEW_STANDIN=1 \
	  $(call layout,scripts/write_views.tcl,$(STANDIN_DIR)/$(step).log) &&) true
	touch $@

$(TREE_DIR)/inputs.sha: FORCE
	@test -f $(BLOCK_PLACED) || { echo "standin: $(BLOCK_PLACED) is missing"; exit 1; }
	$(call stamp,$@,$(BLOCK_PLACED) flow/pair/standin_tree.tcl scripts/write_views.tcl $(FLOW_COMMON))

$(TREE_DIR)/views.done: $(TREE_DIR)/inputs.sha
	@mkdir -p $(TREE_DIR)
	STANDIN_TREE_FROM=$(BLOCK_PLACED) STANDIN_TREE_DIR=$(TREE_DIR) \
	  $(call layout,flow/pair/standin_tree.tcl,$(TREE_DIR)/tree.log)
	$(foreach step,$(VIEW_STEPS),VIEW_STEP=$(step) VIEW_DB=$(TREE_DIR)/6_place_tree.odb VIEW_OUT=$(TREE_DIR) \
	  VIEW_STANDIN=1 VIEW_CLOCKS=propagated $(call layout,scripts/write_views.tcl,$(TREE_DIR)/$(step).log) &&) true
	touch $@

$(PAIR_VIEWS)/%.lef $(PAIR_VIEWS)/%.lib: $(PAIR_VIEWS)/views.done ;

# ----------------------------------------------------------------------------
# Netlist of the harness
# ----------------------------------------------------------------------------

pair-netlist: $(PAIR_NETLIST)

$(PAIR_SYNTH)/inputs.sha: FORCE
	$(call stamp,$@,designs/rsse_pair.json $(PAIR_RTL))

$(PAIR_NETLIST): $(PAIR_SYNTH)/inputs.sha
	$(call harness_netlist,rsse_pair,rsse,$@,$(PAIR_RTL))
	touch $@

# ----------------------------------------------------------------------------
# Layout of the harness
# ----------------------------------------------------------------------------

pair-floorplan: $(PAIR_FLOW_DIR)/1_floorplan.odb
pair-pdn: check-feed-points
pair-place: $(PAIR_FLOW_DIR)/3_place.odb
pair-route: $(PAIR_FLOW_DIR)/final.odb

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The sign-off configuration holds a copy of the feed points that the grid
# step derives, which must not fall behind the grid.
check-feed-points: $(PAIR_FLOW_DIR)/2_pdn.odb
	@sed -n '/^# FEED POINTS BEGIN/,/^# FEED POINTS END/p' signoff/rsse_pair.toml | grep '^sources' \
	  > $(PAIR_FLOW_DIR)/feed_points.committed
	@grep '^sources' $(PAIR_FLOW_DIR)/feed_points.toml | cmp -s - $(PAIR_FLOW_DIR)/feed_points.committed \
	  || { echo "check-feed-points: signoff/rsse_pair.toml differs from $(PAIR_FLOW_DIR)/feed_points.toml"; exit 1; }
	@echo "check-feed-points: $$(grep -o '"M9"' $(PAIR_FLOW_DIR)/feed_points.committed | wc -l) feed points agree"

# The stand-in views are pointed at by the views variable of the sign-off
# configuration.
pair-early: $(PAIR_FLOW_DIR)/3_place.def check-feed-points
	timeout 3600 signoff run signoff/rsse_pair.toml --early $< -D views=$(PAIR_VIEWS) \
	  -D view_stem=$(PAIR_VIEW_STEM) --out $(PAIR_DIR)/signoff_early

pair-checks: check-pins flat-timing abutment-hold

check-pins: $(PAIR_FLOW_DIR)/final.def
	$(PYTHON) scripts/check_pins.py --lef $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).lef --def $< \
	  --cell rsse --south u_copy0 --north u_copy1

# Flat timing reads the pair's routed netlist and parasitics and both copies'
# netlists and parasitics. Each corner and mode takes two sessions, the flat
# one and the one on the views, which compares.
flat-timing: $(PAIR_FLOW_DIR)/final.odb
	@mkdir -p $(FLAT_DIR)
	$(foreach mode,func shift,$(foreach role,slow typical fast,$(foreach side,flat views, \
	  FLAT_MODE=$(mode) FLAT_ROLE=$(role) FLAT_SIDE=$(side) FLAT_OUT=$(FLAT_DIR) \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing_$(mode)_$(role)_$(side).log) &&))) true
	@grep -h "^flat_timing:" $(FLAT_DIR)/flat_timing_*.txt

abutment-hold: $(PAIR_FLOW_DIR)/final.odb
	@mkdir -p $(FLAT_DIR)
	$(foreach mode,func shift,$(foreach role,fast slow,FLAT_MODE=$(mode) FLAT_ROLE=$(role) FLAT_OUT=$(FLAT_DIR) \
	  $(call layout,scripts/abutment_hold.tcl,$(FLAT_DIR)/abutment_hold_$(mode)_$(role).log) &&)) true
	@grep -h "^abutment_hold:" $(FLAT_DIR)/abutment_hold_*.txt

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# Each own check runs once on a damaged copy of its input and must fail:
# a north pin shifted by one M5 pitch, the north copy moved up one row, a
# view with every arc of smp_valid 15 ps longer, and a north copy whose ring
# clock pin net carries 200 times its capacitance.
FAULT_DIR := $(PAIR_FLOW_DIR)/faults
FAULT_LEF := $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).lef
FAULT_LIB := $(PAIR_VIEWS)/$(PAIR_VIEW_STEM)_SS.lib

pair-faults: $(PAIR_FLOW_DIR)/final.odb
	@mkdir -p $(FAULT_DIR)
	perl -pe '$$p = 1 if /^\s*PIN sync_out\b/; if ($$p && /^\s*RECT/) { s/RECT\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT %.3f %s %.3f", $$1 + 0.048, $$2, $$3 + 0.048)/e; $$p = 0 }' \
	  $(FAULT_LEF) > $(FAULT_DIR)/shifted_pin.lef
	! $(PYTHON) scripts/check_pins.py --lef $(FAULT_DIR)/shifted_pin.lef --def $(PAIR_FLOW_DIR)/final.def \
	  --cell rsse --south u_copy0 --north u_copy1 > $(FAULT_DIR)/shifted_pin.log
	grep "^check_pins: MISS" $(FAULT_DIR)/shifted_pin.log
	perl -pe 's/^(\s*- u_copy1 rsse \+ \w+ \( \d+ )(\d+)/$$1 . ($$2 + 270)/e' $(PAIR_FLOW_DIR)/final.def > $(FAULT_DIR)/moved_copy.def
	! $(PYTHON) scripts/check_pins.py --lef $(FAULT_LEF) --def $(FAULT_DIR)/moved_copy.def \
	  --cell rsse --south u_copy0 --north u_copy1 > $(FAULT_DIR)/moved_copy.log
	grep -m 3 "^check_pins: MISS" $(FAULT_DIR)/moved_copy.log
	perl -pe '$$p = 1 if /pin\("smp_valid"\)/; $$p = 0 if /^    pin\("(?!smp_valid)/; s/(-?\d+\.\d+)/$$1 + 15/ge if $$p && /^\s*(values\(|")/' \
	  $(FAULT_LIB) > $(FAULT_DIR)/longer_arcs_SS.lib
	FLAT_MODE=func FLAT_ROLE=slow FLAT_SIDE=flat FLAT_OUT=$(FAULT_DIR) \
	  $(call layout,scripts/flat_timing.tcl,$(FAULT_DIR)/flat_timing_flat.log)
	! FLAT_MODE=func FLAT_ROLE=slow FLAT_SIDE=views FLAT_OUT=$(FAULT_DIR) FLAT_BLOCK_LIB=$(FAULT_DIR)/longer_arcs_SS.lib \
	  $(call layout,scripts/flat_timing.tcl,$(FAULT_DIR)/flat_timing_views.log)
	grep "MISS\|^flat_timing: func" $(FAULT_DIR)/flat_timing_func_slow.txt
	perl -pe '$$id = $$1 if /^\*(\d+) ring_clk$$/; if (/^\*D_NET \*(\d+)/) { $$in = ($$1 eq $$id); $$section = "" } $$section = $$1 if /^\*(CAP|RES|CONN)\b/; $$_ = sprintf("%s %.6g\n", $$1, $$2 * 200) if $$in && $$section eq "CAP" && /^(\d+ \S+) (\S+)$$/' \
	  $(PAIR_VIEWS)/$(PAIR_VIEW_STEM).spef > $(FAULT_DIR)/late_north_clock.spef
	! FLAT_MODE=func FLAT_ROLE=slow FLAT_OUT=$(FAULT_DIR) FLAT_NORTH_SPEF=$(FAULT_DIR)/late_north_clock.spef \
	  $(call layout,scripts/abutment_hold.tcl,$(FAULT_DIR)/abutment_hold.log)
	grep "^abutment_hold:" $(FAULT_DIR)/abutment_hold_func_slow.txt
	@echo "pair-faults: every own check failed on its damaged input"
