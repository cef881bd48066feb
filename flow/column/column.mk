# ============================================================================
# column.mk  Static timing of the column of four copies
# ============================================================================

# Included after the top-level Makefile, whose variables and tool functions
# it uses. The column is built from the block's abstract and timing views
# alone, so VIEWS_DIR may name any folder of hand-off views.

VIEWS_DIR        ?= $(BUILD)/views
COLUMN_DIR       ?= $(BUILD)/column
COLUMN_PAIR_FLAT ?= $(BUILD)/pair/flow/flat
COLUMN_ARRIVALS  ?= constraints/rsse_pair_clocks.tcl
COLUMN_NETLIST    = $(COLUMN_DIR)/rsse_column.v
COLUMN_ROLES     := slow typical fast
COLUMN_MODES     := func shift
COLUMN_SCRIPTS   := scripts/column_timing.tcl constraints/rsse_column_func.sdc constraints/rsse_column_shift.sdc \
                    $(COLUMN_ARRIVALS) flow/settings.tcl flow/libs.tcl
COLUMN_FAULTS    := $(COLUMN_DIR)/faults
TCLSH            ?= tclsh

.PHONY: column-netlist column-timing column-compare column-faults

# A session reads four copies of one view and never runs for long.
column-timing column-faults: LAYOUT_TIMEOUT = 900

# $(call column_session,MODE,ROLE,OUT_DIR,EXTRA_ENV)
define column_session
	COLUMN_MODE=$(1) COLUMN_ROLE=$(2) COLUMN_OUT=$(3) COLUMN_VIEWS=$(VIEWS_DIR) COLUMN_NETLIST=$(COLUMN_NETLIST) \
	  COLUMN_ARRIVALS=$(abspath $(COLUMN_ARRIVALS)) $(4) \
	  $(call layout,scripts/column_timing.tcl,$(3)/column_timing_$(1)_$(2).log)
endef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Written from the abstract: every north pin joins the south pin that it
# touches in the copy above, with no wire between them. The views are read
# where they lie and are never rebuilt from here, so no target names a view
# file as a prerequisite, and the netlist is written on every run.
column-netlist:
	@test -f $(VIEWS_DIR)/rsse.lef || { echo "column-netlist: $(VIEWS_DIR)/rsse.lef is missing"; exit 1; }
	@mkdir -p $(COLUMN_DIR)
	$(TCLSH) scripts/column_netlist.tcl $(VIEWS_DIR)/rsse.lef $(COLUMN_NETLIST)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every corner and mode runs, and the target fails when any of them does.
column-timing: column-netlist $(COLUMN_SCRIPTS)
	@rm -f $(COLUMN_DIR)/column_timing_* $(COLUMN_DIR)/column_timing.failed
	$(foreach mode,$(COLUMN_MODES),$(foreach role,$(COLUMN_ROLES), \
	  ( $(call column_session,$(mode),$(role),$(COLUMN_DIR)) ) || touch $(COLUMN_DIR)/column_timing.failed;)) true
	@for run in $(foreach mode,$(COLUMN_MODES),$(foreach role,$(COLUMN_ROLES),$(mode)_$(role))); do \
	  tail -1 $(COLUMN_DIR)/column_timing_$$run.txt 2> /dev/null | grep "^column_timing:" \
	    || echo "column_timing: $$run: no report, log $(COLUMN_DIR)/column_timing_$$run.log"; \
	done
	@grep -h "^PROBLEM" $(foreach mode,$(COLUMN_MODES),$(foreach role,$(COLUMN_ROLES),$(COLUMN_DIR)/column_timing_$(mode)_$(role).txt)) 2> /dev/null || true
	@test ! -f $(COLUMN_DIR)/column_timing.failed

# The seams of the column next to the same abutment in flat timing of the
# pair (make flat-timing abutment-hold)
column-compare:
	$(TCLSH) scripts/column_compare.tcl $(COLUMN_DIR) $(COLUMN_PAIR_FLAT) $(COLUMN_DIR)/column_compare.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The run must fail, by its own finding, on three slow views: one whose ring
# clock feedthrough is 600 ps later (every ring seam then misses hold), one
# whose core clock feedthrough falls 150 ps later than it rises (the low
# phase at copy 3 then shrinks by 450 ps, below every pulse width), and one
# without the early clock tree arc of core_clk, whose latency it then cannot
# read.
column-faults: column-netlist $(COLUMN_SCRIPTS) scripts/column_bad_view.tcl
	@rm -rf $(COLUMN_FAULTS)
	@mkdir -p $(COLUMN_FAULTS)/late_ring_clock $(COLUMN_FAULTS)/late_fall $(COLUMN_FAULTS)/no_clock_tree
	$(TCLSH) scripts/column_bad_view.tcl $(VIEWS_DIR)/rsse_SS.lib $(COLUMN_FAULTS)/late_ring_clock/rsse_SS.lib \
	  delay ring_clk_out 600
	! $(call column_session,func,slow,$(COLUMN_FAULTS)/late_ring_clock,COLUMN_BLOCK_LIB=$(COLUMN_FAULTS)/late_ring_clock/rsse_SS.lib)
	grep "^PROBLEM seam 1 ring: hold slack" $(COLUMN_FAULTS)/late_ring_clock/column_timing_func_slow.txt
	$(TCLSH) scripts/column_bad_view.tcl $(VIEWS_DIR)/rsse_SS.lib $(COLUMN_FAULTS)/late_fall/rsse_SS.lib \
	  delay_fall core_clk_out 150
	! $(call column_session,func,slow,$(COLUMN_FAULTS)/late_fall,COLUMN_BLOCK_LIB=$(COLUMN_FAULTS)/late_fall/rsse_SS.lib)
	grep "^PROBLEM low phase at copy 3's registers" $(COLUMN_FAULTS)/late_fall/column_timing_func_slow.txt
	$(TCLSH) scripts/column_bad_view.tcl $(VIEWS_DIR)/rsse_SS.lib $(COLUMN_FAULTS)/no_clock_tree/rsse_SS.lib \
	  drop core_clk min_clock_tree_path
	! $(call column_session,func,slow,$(COLUMN_FAULTS)/no_clock_tree,COLUMN_BLOCK_LIB=$(COLUMN_FAULTS)/no_clock_tree/rsse_SS.lib)
	grep "^PROBLEM no clock tree arc on core_clk" $(COLUMN_FAULTS)/no_clock_tree/column_timing_func_slow.txt
	@echo "column-faults: the column run failed on each bad view by its own finding"

# ----------------------------------------------------------------------------
# Column of a metal-only ECO
# ----------------------------------------------------------------------------

# The same runs on the committed views of eco/$(ECO), into a folder of their
# own, and the seam compared with the ECO's own harness
ECO_COLUMN_VIEWS ?= eco/$(ECO)/views
ECO_COLUMN_DIR   ?= $(BUILD)/eco/$(ECO)/column

.PHONY: column-timing-eco column-compare-eco

column-timing-eco:
	$(MAKE) --no-print-directory column-timing VIEWS_DIR=$(ECO_COLUMN_VIEWS) COLUMN_DIR=$(ECO_COLUMN_DIR)

column-compare-eco:
	$(MAKE) --no-print-directory column-compare COLUMN_DIR=$(ECO_COLUMN_DIR) \
	  COLUMN_PAIR_FLAT=$(BUILD)/eco/$(ECO)/pair/flow/flat
