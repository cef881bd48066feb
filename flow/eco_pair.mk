# ============================================================================
# eco_pair.mk  Views and two-copy harness of a metal-only ECO
# ============================================================================

# Included by the top-level Makefile after flow/eco_metal.mk. The block's own
# view and harness rules run again in a second make, pointed at the ECO's
# routed database, its views and a harness folder of its own, so the
# release's views/ and $(BUILD)/pair stay as they are.

ECO_VIEWS        = $(ECO_DIR)/views
ECO_VIEWS_KEPT   = $(ECO_SOURCE)/views
ECO_PAIR_DIR     = $(ECO_DIR)/pair
ECO_PAIR_DESIGN  = $(ECO_DESIGN)/designs/rsse_pair.json
ECO_PAIR_CONFIG := signoff/rsse_pair_eco.toml
ECO_PAIR_SIGNOFF = $(BUILD)/signoff/rsse_pair_eco

ECO_PAIR_MAKE = $(MAKE) --no-print-directory ECO=$(ECO) VIEWS_DIR=$(ECO_VIEWS) BLOCK_ROUTED=$(ECO_DIR)/final.odb \
                  BLOCK_GDS=$(ECO_DIR)/final.gds PAIR_DIR=$(ECO_PAIR_DIR) PAIR_DESIGN=$(ECO_PAIR_DESIGN) \
                  PAIR_CONFIG=$(ECO_PAIR_CONFIG)

.PHONY: eco-views eco-check-views eco-handoff-views eco-pair-design eco-pair-design-selftest eco-pair-gds \
        eco-pair-checks eco-pair-faults eco-pair-signoff eco-pair-config eco-pair-config-selftest

# ----------------------------------------------------------------------------
# Views of the ECO
# ----------------------------------------------------------------------------

# Abstract and one timing model a session, from the ECO's routed database
eco-views:
	$(ECO_PAIR_MAKE) views

eco-check-views: eco-views
	$(ECO_PAIR_MAKE) check-views HANDOFF_VIEWS=$(ECO_VIEWS) VIEW_CHECK_DIR=$(ECO_DIR)/check_views

# Copies the built abstract and timing models to eco/$(ECO)/views, for a
# commit. The ECO configuration's rebuilt check then holds them to the next
# build, and views/ keeps those of the release.
eco-handoff-views: eco-check-views
	@for view in rsse.lef $(foreach corner,$(VIEW_CORNERS),rsse_$(corner).lib); do \
	  head -1 $(ECO_VIEWS)/$$view | grep -q "written by scripts/write_views.tcl" \
	    || { echo "eco-handoff-views: $(ECO_VIEWS)/$$view does not name scripts/write_views.tcl"; exit 1; }; \
	done
	@mkdir -p $(ECO_VIEWS_KEPT)
	install -m 644 $(ECO_VIEWS)/rsse.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rsse_$(corner).lib) $(ECO_VIEWS_KEPT)/

# ----------------------------------------------------------------------------
# Harness design file
# ----------------------------------------------------------------------------

# The harness file of the patched copy names the copy's RTL, bench and
# model. It is taken from the copy where the design copy brought designs/
# through the patch, and from the project otherwise, which the script
# refuses when the patch changes it.
eco-pair-design: $(ECO_PAIR_DESIGN)

$(ECO_PAIR_DESIGN): $(ECO_DESIGN)/design.json designs/rsse_pair.json scripts/eco_pair_design.py
	$(PYTHON) scripts/eco_pair_design.py --copy $(ECO_DESIGN) --design designs/rsse_pair.json \
	  --patch $(ECO_SOURCE)/rtl.patch

# The script runs inside the self-test folder, which stands in for the
# project root with the hand-written copy of tests/cases/eco_pair.
ECO_DESIGN_CASES    := tests/cases/eco_pair
ECO_DESIGN_SELFTEST  = $(BUILD)/selftest/eco_pair_design

# $(call eco_design_case,COPY,PATCH)
eco_design_case = cd $(ECO_DESIGN_SELFTEST) && $(PYTHON) $(CURDIR)/scripts/eco_pair_design.py --copy $(1) \
                    --design designs/rsse_pair.json --patch $(CURDIR)/$(ECO_DESIGN_CASES)/$(2)

eco-pair-design-selftest:
	@rm -rf $(ECO_DESIGN_SELFTEST)
	@mkdir -p $(ECO_DESIGN_SELFTEST)
	cp -r $(ECO_DESIGN_CASES)/designs $(ECO_DESIGN_CASES)/copy $(ECO_DESIGN_SELFTEST)/
	for copy in patched extra short; do \
	  cp -r $(ECO_DESIGN_SELFTEST)/copy $(ECO_DESIGN_SELFTEST)/copy_$$copy; \
	  sed -i "s|\"copy/|\"copy_$$copy/|" $(ECO_DESIGN_SELFTEST)/copy_$$copy/design.json; \
	done
	sed -i '0,/"files"/s|"files": \[|"files": ["copy_extra/rtl/rsse_extra.sv",|' $(ECO_DESIGN_SELFTEST)/copy_extra/design.json
	cp $(ECO_DESIGN_SELFTEST)/copy/rtl/rsse.sv $(ECO_DESIGN_SELFTEST)/copy_extra/rtl/rsse_extra.sv
	rm $(ECO_DESIGN_SELFTEST)/copy_short/tb/rsse_pair_tb.sv

	$(call eco_design_case,copy,rtl.patch)
	grep -q '"copy/tb/rsse_pair_tb.sv"' $(ECO_DESIGN_SELFTEST)/copy/designs/rsse_pair.json
	cp $(ECO_DESIGN_SELFTEST)/copy/designs/rsse_pair.json $(ECO_DESIGN_SELFTEST)/first.json
	$(call eco_design_case,copy,rtl.patch)
	cmp $(ECO_DESIGN_SELFTEST)/first.json $(ECO_DESIGN_SELFTEST)/copy/designs/rsse_pair.json

	! ( $(call eco_design_case,copy_patched,harness.patch) ) > $(ECO_DESIGN_SELFTEST)/patched.log
	grep "^eco_pair_design: FAIL .*copy designs/ before the patch" $(ECO_DESIGN_SELFTEST)/patched.log
	! ( $(call eco_design_case,copy_extra,rtl.patch) ) > $(ECO_DESIGN_SELFTEST)/extra.log
	grep "^eco_pair_design: FAIL 1 RTL files of copy_extra/design.json are not in" $(ECO_DESIGN_SELFTEST)/extra.log
	! ( $(call eco_design_case,copy_short,rtl.patch) ) > $(ECO_DESIGN_SELFTEST)/short.log
	grep "^eco_pair_design: FAIL 1 files named by .* first copy_short/tb/rsse_pair_tb.sv" $(ECO_DESIGN_SELFTEST)/short.log
	@echo "eco-pair-design-selftest: PASS"

# ----------------------------------------------------------------------------
# Harness of two ECO copies
# ----------------------------------------------------------------------------

eco-pair-gds: $(ECO_PAIR_DESIGN)
	$(ECO_PAIR_MAKE) pair-gds check-feed-points

eco-pair-checks: $(ECO_PAIR_DESIGN)
	$(ECO_PAIR_MAKE) pair-checks

eco-pair-faults: $(ECO_PAIR_DESIGN)
	$(ECO_PAIR_MAKE) pair-faults

# The block run that the levels check reads is the ECO configuration's,
# so that run must come first.
eco-pair-signoff: eco-pair-gds
	timeout 10800 signoff run $(ECO_PAIR_CONFIG) -D build=$(BUILD) -D eco=$(ECO) $(SIGNOFF_FLAGS) --out $(ECO_PAIR_SIGNOFF)

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

# The harness configuration of the ECO repeats the design sections of the
# release's, which must stay equal. The self-test changes one crossing
# reason, and points the block's views back at the release's.
ECO_PAIR_SELFTEST = $(BUILD)/selftest/eco_pair

eco-pair-config:
	$(PYTHON) scripts/check_pair_eco_config.py --pair signoff/rsse_pair.toml --eco $(ECO_PAIR_CONFIG)

eco-pair-config-selftest:
	@mkdir -p $(ECO_PAIR_SELFTEST)
	sed 's/through both copies"/through both copies and the top"/' $(ECO_PAIR_CONFIG) > $(ECO_PAIR_SELFTEST)/drifted.toml
	! cmp -s $(ECO_PAIR_CONFIG) $(ECO_PAIR_SELFTEST)/drifted.toml
	! $(PYTHON) scripts/check_pair_eco_config.py --pair signoff/rsse_pair.toml --eco $(ECO_PAIR_SELFTEST)/drifted.toml \
	  > $(ECO_PAIR_SELFTEST)/drifted.txt
	grep "^check_pair_eco_config: FAIL crossing differs" $(ECO_PAIR_SELFTEST)/drifted.txt
	sed 's|^views *= .*|views     = "$$build/views"|' $(ECO_PAIR_CONFIG) > $(ECO_PAIR_SELFTEST)/release_views.toml
	! cmp -s $(ECO_PAIR_CONFIG) $(ECO_PAIR_SELFTEST)/release_views.toml
	! $(PYTHON) scripts/check_pair_eco_config.py --pair signoff/rsse_pair.toml --eco $(ECO_PAIR_SELFTEST)/release_views.toml \
	  > $(ECO_PAIR_SELFTEST)/release_views.txt
	grep "^check_pair_eco_config: FAIL vars.views" $(ECO_PAIR_SELFTEST)/release_views.txt
	@echo "eco-pair-config-selftest: PASS"
