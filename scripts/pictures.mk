# ============================================================================
# pictures.mk  Floorplan and congestion pictures of the final layout
# ============================================================================

# Both pictures are drawn from the layout in PICTURE_DEF and PICTURE_DB and go
# to PICTURE_OUT_DIR. Give PICTURE_OUT_DIR=doc to replace the pictures in the
# documents. PICTURE_RUN names the run in the picture's title.
PICTURE_DEF     ?= $(FLOW_DIR)/final.def
PICTURE_DB      ?= $(FLOW_DIR)/final.odb
PICTURE_OUT_DIR ?= $(FLOW_DIR)
PICTURE_WORK    ?= $(BUILD)/pictures
PICTURE_RUN     ?= commit $(shell git rev-parse --short=7 HEAD)
PICTURE_WIDTH   ?= 1000
PICTURE_TIMEOUT ?= 900

PICTURE_MACRO_LEFS := $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE_LEFS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PICTURE_MACRO_LEFS)

.PHONY: floorplan-picture congestion-picture unit-cells hold-cause

# The targets read the layout where it stands and never build it, so that
# they can draw a layout outside the build folder.
define picture_input
	@test -f $(1) || { echo "$(2): FAIL $(1) is missing"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# PICTURE_POWER, where given, is the sign-off command's power/instances.tsv
# for the same layout. The table then carries area and power, compares its
# totals with the report.json beside it, and dates each hold buffer by the
# stage layouts found beside the DEF.
PICTURE_POWER  ?=
PICTURE_REPORT ?= $(if $(PICTURE_POWER),$(dir $(PICTURE_POWER))../report.json)
PICTURE_STAGES ?= $(foreach stage,7_cts 9_route 10_eco 11_eco_shift,$(if $(wildcard $(dir $(PICTURE_DEF))$(stage).def),$(stage)=$(dir $(PICTURE_DEF))$(stage).def))

unit-cells:
	$(call picture_input,$(PICTURE_DEF),unit-cells)
	$(if $(PICTURE_POWER),$(call picture_input,$(PICTURE_POWER),unit-cells))
	timeout $(PICTURE_TIMEOUT) $(PYTHON) scripts/unit_cells.py --def $(PICTURE_DEF) \
	  $(if $(PICTURE_POWER),--power $(PICTURE_POWER) --lef $(PICTURE_LEFS) \
	  $(if $(wildcard $(PICTURE_REPORT)),--report $(PICTURE_REPORT)) $(if $(PICTURE_STAGES),--stages $(PICTURE_STAGES)))

# ----------------------------------------------------------------------------
# Hold before repair
# ----------------------------------------------------------------------------

# The memory table at SS and FF on extracted parasitics, then hold at FF with
# the hold buffers taken out, on the placement estimate.
HOLD_DB       ?= $(FLOW_DIR)/final.odb
HOLD_SPEF_DIR ?= $(BLOCK_SIGNOFF_SPEF)
HOLD_WORK     ?= $(BUILD)/hold_cause

hold-cause: LAYOUT_TIMEOUT = $(PICTURE_TIMEOUT)
hold-cause:
	$(call picture_input,$(HOLD_DB),hold-cause)
	@mkdir -p $(HOLD_WORK)
	$(foreach role,slow fast,HOLD_ROLE=$(role) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF_DIR)/$(if $(filter slow,$(role)),SS,FF).spef \
	  HOLD_OUT=$(HOLD_WORK)/hold_cause_$(role).txt $(call layout,scripts/hold_cause.tcl,$(HOLD_WORK)/hold_cause_$(role).log) && \
	  tail -1 $(HOLD_WORK)/hold_cause_$(role).log &&) true

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan-picture:
	$(call picture_input,$(PICTURE_DEF),floorplan-picture)
	@mkdir -p $(PICTURE_OUT_DIR)
	timeout $(PICTURE_TIMEOUT) $(PYTHON) scripts/floorplan_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
	  --out $(PICTURE_OUT_DIR)/floorplan.png --width $(PICTURE_WIDTH) --title "rsse, final layout of $(PICTURE_RUN)"

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The router's session reads the gcell grid that the last global route left
# in the database, with one thread.
congestion-picture: LAYOUT_TIMEOUT = $(PICTURE_TIMEOUT)
congestion-picture: THREADS = 1
congestion-picture:
	$(call picture_input,$(PICTURE_DEF),congestion-picture)
	$(call picture_input,$(PICTURE_DB),congestion-picture)
	@mkdir -p $(PICTURE_WORK) $(PICTURE_OUT_DIR)
	CONGESTION_DB=$(PICTURE_DB) CONGESTION_OUT=$(PICTURE_WORK)/congestion.txt \
	  $(call layout,scripts/congestion_picture.tcl,$(PICTURE_WORK)/congestion.log)
	tail -1 $(PICTURE_WORK)/congestion.log
	timeout $(PICTURE_TIMEOUT) $(PYTHON) scripts/congestion_picture.py --grid $(PICTURE_WORK)/congestion.txt \
	  --def $(PICTURE_DEF) --lef $(PICTURE_MACRO_LEFS) --out $(PICTURE_OUT_DIR)/congestion.png --width $(PICTURE_WIDTH) \
	  --title "rsse, global route of $(PICTURE_RUN)"
