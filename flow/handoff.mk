# ============================================================================
# handoff.mk  Hand-off package of the block and the check of its views
# ============================================================================

# Included by the top-level Makefile after flow/pair/pair.mk, whose view rules
# build the inputs here. Point HANDOFF_VIEWS and HANDOFF_GDS at another build
# to package that one; make then takes them as they are.

HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_VIEWS  ?= $(VIEWS_DIR)
HANDOFF_GDS    ?= $(FLOW_DIR)/final.gds
HANDOFF_SDC_DIR = $(HANDOFF_DIR)/sdc
SDC_CORNERS     := slow:SS typical:TT fast:FF
HANDOFF_SDC      = $(foreach mode,func shift,$(foreach corner,$(SDC_CORNERS),$(HANDOFF_SDC_DIR)/rsse_$(mode)_$(lastword $(subst :, ,$(corner))).sdc))
BLOCK_REPORT   ?= $(BUILD)/signoff/rsse/report.json
PAIR_REPORT    ?= $(PAIR_DIR)/signoff/report.json
VIEW_CHECK_DIR ?= $(BUILD)/check_views

VIEW_CORNERS  := SS TT FF
HANDOFF_LIBS   = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/rsse_$(corner).lib)
HANDOFF_FILES  = $(HANDOFF_GDS) $(HANDOFF_VIEWS)/rsse.lef $(HANDOFF_VIEWS)/rsse.v $(HANDOFF_LIBS) \
                 $(HANDOFF_VIEWS)/rsse.spef $(HANDOFF_SDC)

.PHONY: handoff handoff-views check-views check-views-selftest

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner.
handoff: check-views $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) \
	  --file rsse.gds $(HANDOFF_GDS) GDS "layout with the kit's cell layouts, the memories as empty cells (the kit has their abstracts only)" \
	  --file rsse.lef $(HANDOFF_VIEWS)/rsse.lef LEF "abstract with the L outline, pins, obstructions and M7 supply pins" \
	  --file rsse.v $(HANDOFF_VIEWS)/rsse.v Netlist "routed netlist with the scan chains, without taps and fill" \
	  $(foreach corner,$(VIEW_CORNERS),--file rsse_$(corner).lib $(HANDOFF_VIEWS)/rsse_$(corner).lib Liberty "timing model at $(corner)") \
	  --file rsse.spef $(HANDOFF_VIEWS)/rsse.spef SPEF "parasitics of the routed block, for SS, TT and FF" \
	  $(foreach mode,func shift,$(foreach corner,SS TT FF,--file rsse_$(mode)_$(corner).sdc $(HANDOFF_SDC_DIR)/rsse_$(mode)_$(corner).sdc SDC \
	    "$(if $(filter func,$(mode)),functional,scan shift) mode at $(corner), as read on the routed block")) \
	  --report rsse $(BLOCK_REPORT) --report rsse_pair $(PAIR_REPORT) --record runs/signoff.csv \
	  --check $(VIEW_CHECK_DIR)/check_views.txt

# The constraints as the timing engine holds them after reading, one file a
# mode and corner, so that the top needs neither the sign-off command's
# helper nor the corner switch
$(HANDOFF_SDC_DIR)/rsse_%.sdc: $(FLOW_DIR)/final.odb scripts/write_sdc.tcl constraints/rsse_func.sdc constraints/rsse_shift.sdc
	@mkdir -p $(HANDOFF_SDC_DIR)
	SDC_MODE=$(firstword $(subst _, ,$*)) SDC_ROLE=$(firstword $(subst :, ,$(filter %:$(lastword $(subst _, ,$*)),$(SDC_CORNERS)))) \
	  SDC_DB=$(FLOW_DIR)/final.odb SDC_OUT=$@ $(call layout,scripts/write_sdc.tcl,$(HANDOFF_SDC_DIR)/rsse_$*.log)

# Copies the built abstract and timing models to views/, for a commit. The
# sign-off command's rebuilt check then holds them to the next build.
handoff-views: check-views
	@for view in rsse.lef $(foreach corner,$(VIEW_CORNERS),rsse_$(corner).lib); do \
	  head -1 $(HANDOFF_VIEWS)/$$view | grep -q "written by scripts/write_views.tcl" \
	    || { echo "handoff-views: $(HANDOFF_VIEWS)/$$view does not name scripts/write_views.tcl, so it is older than that script"; exit 1; }; \
	done
	@mkdir -p views
	install -m 644 $(HANDOFF_VIEWS)/rsse.lef $(HANDOFF_LIBS) views/

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

KIT_CORNER_LIBS = $(foreach corner,$(VIEW_CORNERS),$(foreach vt,LVT RVT SLVT, \
                    --kit-lib $(corner)=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --cell rsse --clock core_clk --clock ring_clk \
                --slow SS --typical TT --fast FF $(KIT_CORNER_LIBS)

# $(call view_arguments,LEF,NETLIST,SS_LIB,TT_LIB,FF_LIB)
view_arguments = --lef $(1) --netlist $(2) --lib SS=$(3) --lib TT=$(4) --lib FF=$(5)

check-views: $(HANDOFF_VIEWS)/rsse.lef $(HANDOFF_VIEWS)/rsse.v $(HANDOFF_LIBS)
	@mkdir -p $(VIEW_CHECK_DIR)
	@timeout 600 $(CHECK_VIEWS) $(call view_arguments,$(HANDOFF_VIEWS)/rsse.lef,$(HANDOFF_VIEWS)/rsse.v,$(HANDOFF_VIEWS)/rsse_SS.lib,$(HANDOFF_VIEWS)/rsse_TT.lib,$(HANDOFF_VIEWS)/rsse_FF.lib) \
	  > $(VIEW_CHECK_DIR)/check_views.txt; status=$$?; \
	  cat $(VIEW_CHECK_DIR)/check_views.txt; \
	  [ $$status -ne 124 ] || echo "check_views: FAIL timed out"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Views on bad inputs
# ----------------------------------------------------------------------------

# The small cases are committed. The bad copies of the built views are made
# here, because a committed copy would be as large as the views.
VIEW_CASES    := tests/cases/views
VIEW_SELFTEST := $(VIEW_CHECK_DIR)/selftest
GOOD_VIEWS    := $(VIEW_CASES)/good.lef $(VIEW_CASES)/good.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_CASES)/good_$(corner).lib)

comma := ,

# $(call view_expect,NAME,pass|fail,PATTERN,LEF NETLIST SS_LIB TT_LIB FF_LIB)
define view_expect
	@if timeout 600 $(CHECK_VIEWS) $(call view_arguments,$(word 1,$(4)),$(word 2,$(4)),$(word 3,$(4)),$(word 4,$(4)),$(word 5,$(4))) \
	  > $(VIEW_SELFTEST)/$(1).log 2>&1; \
	  then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome = $(2) ] && grep -q "$(3)" $(VIEW_SELFTEST)/$(1).log; then \
	  echo "check-views-selftest: $(1) gives $(2) as expected: $$(grep -m1 "$(3)" $(VIEW_SELFTEST)/$(1).log)"; \
	else \
	  echo "check-views-selftest: FAIL $(1) gave $$outcome without '$(3)', log $(VIEW_SELFTEST)/$(1).log"; \
	  tail -5 $(VIEW_SELFTEST)/$(1).log; \
	  exit 1; \
	fi

endef

check-views-selftest: $(HANDOFF_VIEWS)/rsse.lef $(HANDOFF_VIEWS)/rsse.v $(HANDOFF_LIBS)
	@rm -rf $(VIEW_SELFTEST)
	@mkdir -p $(VIEW_SELFTEST)
	$(call view_expect,good,pass,^check_views: PASS 9 ports,$(GOOD_VIEWS))
	$(call view_expect,flipped_direction,fail,^check_views: FAIL port sync_out: LEF input$(comma) netlist output,$(VIEW_CASES)/flipped_direction.lef $(wordlist 2,5,$(GOOD_VIEWS)))
	$(call view_expect,truncated_lef,fail,^check_views: FAIL .*without END LIBRARY,$(VIEW_CASES)/truncated.lef $(wordlist 2,5,$(GOOD_VIEWS)))
	$(call view_expect,narrow_bus,fail,^check_views: FAIL port dec_symbol: LEF output \[1:0\]$(comma) netlist output \[0:0\],$(word 1,$(GOOD_VIEWS)) $(VIEW_CASES)/narrow_bus.v $(wordlist 3,5,$(GOOD_VIEWS)))
	$(call view_expect,unparsed_statement,fail,^check_views: FAIL .*unparsed_statement.v:[0-9]*: unparsed text '@',$(word 1,$(GOOD_VIEWS)) $(VIEW_CASES)/unparsed_statement.v $(wordlist 3,5,$(GOOD_VIEWS)))
	$(call view_expect,missing_latency,fail,^check_views: FAIL TT: latency arc max_clock_tree_path of ring_clk is missing,$(wordlist 1,3,$(GOOD_VIEWS)) $(VIEW_CASES)/missing_latency_TT.lib $(word 5,$(GOOD_VIEWS)))
	$(call view_expect,missing_feedthrough,fail,^check_views: FAIL FF: feedthrough arc scan_en -> scan_en_out is missing,$(wordlist 1,4,$(GOOD_VIEWS)) $(VIEW_CASES)/missing_feedthrough_FF.lib)
	$(call view_expect,slow_fast,fail,^check_views: FAIL dec_symbol\[1\] rising_edge from core_clk (late) cell_rise: FF is not below SS,$(wordlist 1,4,$(GOOD_VIEWS)) $(VIEW_CASES)/slow_fast_FF.lib)
	$(call view_expect,wrong_corner,fail,^check_views: FAIL SS: nom_voltage is 0.7$(comma) the kit's SS libraries have 0.63,$(wordlist 1,2,$(GOOD_VIEWS)) $(VIEW_CASES)/wrong_corner_SS.lib $(wordlist 4,5,$(GOOD_VIEWS)))
	$(call view_expect,unparsed_line,fail,^check_views: FAIL .*unparsed_line_SS.lib:[0-9]*: unparsed line at 'this',$(wordlist 1,2,$(GOOD_VIEWS)) $(VIEW_CASES)/unparsed_line_SS.lib $(wordlist 4,5,$(GOOD_VIEWS)))
	$(call view_expect,missing_section,fail,^check_views: FAIL .*missing_section_TT.lib: library has no nom_voltage,$(wordlist 1,3,$(GOOD_VIEWS)) $(VIEW_CASES)/missing_section_TT.lib $(word 5,$(GOOD_VIEWS)))
	$(call view_expect,missing_type,fail,^check_views: FAIL .*missing_type_TT.lib:[0-9]*: bus smp_i has no type group,$(wordlist 1,3,$(GOOD_VIEWS)) $(VIEW_CASES)/missing_type_TT.lib $(word 5,$(GOOD_VIEWS)))
	$(call view_expect,missing_file,fail,^check_views: FAIL .*none.lib: cannot be read,$(wordlist 1,3,$(GOOD_VIEWS)) $(VIEW_CASES)/none.lib $(word 5,$(GOOD_VIEWS)))
	$(PYTHON) $(VIEW_CASES)/make_cases.py --views $(HANDOFF_VIEWS) --out $(VIEW_SELFTEST)/built
	$(call view_expect,built_flipped_direction,fail,^check_views: FAIL port sync_out: LEF input$(comma) netlist output,$(VIEW_SELFTEST)/built/flipped_direction.lef $(HANDOFF_VIEWS)/rsse.v $(HANDOFF_LIBS))
	$(call view_expect,built_missing_latency,fail,^check_views: FAIL TT: latency arc max_clock_tree_path of ring_clk is missing,$(HANDOFF_VIEWS)/rsse.lef $(HANDOFF_VIEWS)/rsse.v $(HANDOFF_VIEWS)/rsse_SS.lib $(VIEW_SELFTEST)/built/missing_latency_TT.lib $(HANDOFF_VIEWS)/rsse_FF.lib)
	$(call view_expect,built_slow_fast,fail,^check_views: FAIL dec_valid rising_edge from core_clk (late) cell_rise: FF is not below SS,$(HANDOFF_VIEWS)/rsse.lef $(HANDOFF_VIEWS)/rsse.v $(HANDOFF_VIEWS)/rsse_SS.lib $(HANDOFF_VIEWS)/rsse_TT.lib $(VIEW_SELFTEST)/built/slow_fast_FF.lib)
	@echo "check-views-selftest: PASS"

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# The digest of the released layout's base layers, which a metal-only ECO
# holds its rebuilt start to. base-layers-view copies it to views/ for a
# commit at a release, and the sign-off command's rebuilt check then holds
# every later build to it.
BASE_DIGEST   := views/rsse_base_layers.txt
BASE_VERSIONS  = --version synthesis "$(SYNTHESIS_VERSION)" --version layout "$(LAYOUT_VERSION)"

.PHONY: base-layers base-layers-view

base-layers: $(FLOW_DIR)/rsse_base_layers.txt

$(FLOW_DIR)/rsse_base_layers.txt: $(FLOW_DIR)/final.def scripts/base_digest.py
	$(PYTHON) scripts/base_digest.py --def $< $(BASE_VERSIONS) --title "Base layers of the released layout" --out $@

base-layers-view: $(FLOW_DIR)/rsse_base_layers.txt
	install -m 644 $< $(BASE_DIGEST)
