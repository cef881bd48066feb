# ============================================================================
# eco_metal.mk  Metal-only ECO on the released layout
# ============================================================================

# Included by the top-level Makefile. The ECO is the folder eco/$(ECO): its
# patch of the design files, its list of pin connections and a README.

ECO            ?= sync_seen
ECO_SOURCE     := eco/$(ECO)
ECO_DIR         = $(BUILD)/eco/$(ECO)
ECO_DESIGN      = $(ECO_DIR)/design
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_CONFIG     := signoff/rsse_eco.toml
BASE_DIGEST    := views/rsse_base_layers.txt
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_LAYERS     := M1,V1,M2,V2,M3,V3,M4
ECO_SIGNOFF    ?= $(BUILD)/signoff/rsse_eco

BASE_VERSIONS   = --version synthesis "$(SYNTHESIS_VERSION)" --version layout "$(LAYOUT_VERSION)"

# RTL of the patched copy, read from its own design.json once the copy exists
ECO_RTL         = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)/design.json"))["files"]))')

.PHONY: base-layers base-layers-view metal-eco metal-eco-paths eco-picture eco-views-compare metal-eco-frozen metal-eco-selftest

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

base-layers: $(FLOW_DIR)/rsse_base_layers.txt

$(FLOW_DIR)/rsse_base_layers.txt: $(FLOW_DIR)/final.def scripts/base_digest.py
	$(PYTHON) scripts/base_digest.py --def $< $(BASE_VERSIONS) --title "Base layers of the released layout" --out $@

# Copies the digest of the built layout to views/, for a commit at a
# release. The sign-off command's rebuilt check then holds every later
# build to it.
base-layers-view: $(FLOW_DIR)/rsse_base_layers.txt
	install -m 644 $< $(BASE_DIGEST)

# The start of every ECO is a rebuild, so it is held to the committed digest
# before anything is patched.
$(ECO_DIR)/base_check.txt: $(FLOW_DIR)/final.def scripts/base_digest.py FORCE
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/base_digest.py --def $(FLOW_DIR)/final.def $(BASE_VERSIONS) --compare $(BASE_DIGEST) > $@.new \
	  || { cat $@.new; rm -f $@.new; echo "metal-eco: the rebuilt start is not the released base, so no ECO is made on it"; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched copy of the design and its synthesis
# ----------------------------------------------------------------------------

# The copy's design.json names its own files, since the sign-off command
# reads every path from the project's root.
# The patch may change the specification, the interface and the unit tests
# too, and the harness's design file names the block's RTL, so those are
# copied as well.
$(ECO_DESIGN)/design.json: design.json designs/rsse_pair.json $(RTL) $(BENCH_FILES) $(MODELS) $(wildcard model/*) \
                           $(ECO_SOURCE)/rtl.patch
	rm -rf $(ECO_DESIGN)
	mkdir -p $(ECO_DESIGN)/tests
	cp -r rtl model tb design.json designs doc $(ECO_DESIGN)/
	cp -r tests/cases tests/unit $(ECO_DESIGN)/tests/
	patch -p1 -d $(ECO_DESIGN) --no-backup-if-mismatch < $(ECO_SOURCE)/rtl.patch
	$(PYTHON) -c 'import json, sys; \
	  prefix = sys.argv[1].rstrip("/") + "/"; \
	  path = prefix + "design.json"; \
	  design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  json.dump(design, open(path, "w"), indent=2); \
	  open(path, "a").write("\n")' $(ECO_DESIGN)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl)

$(ECO_SYNTH_DIR)/rsse.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,rsse,$(ECO_SYNTH_DIR),$(SDC_FUNC),$(ECO_RTL))

# The netlist that the ECO's equivalence check compares with: the copy's
# synthesis, with each register that a spare flop holds named as that spare,
# since the base layers keep the spare's name and the check pairs registers
# by name.
$(ECO_SYNTH_DIR)/rsse_named.v: $(ECO_SYNTH_DIR)/rsse.v $(ECO_SOURCE)/connections.txt scripts/eco_register_names.py
	$(PYTHON) scripts/eco_register_names.py --netlist $< --connections $(ECO_SOURCE)/connections.txt --out $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(ECO_DIR)/final.odb: $(ECO_DIR)/base_check.txt $(FLOW_DIR)/final.odb $(ECO_SOURCE)/connections.txt \
                      flow/eco_metal.tcl $(ECO_ROUTE_HOOK) $(FLOW_COMMON)
	ECO_OUT=$(ECO_DIR) ECO_CONNECTIONS=$(ECO_SOURCE)/connections.txt ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) \
	  $(call layout,flow/eco_metal.tcl,$(ECO_DIR)/eco_metal.log)
	grep "^eco_metal:" $(ECO_DIR)/eco_metal.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/touched_nets.txt: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/def2gds.py
	timeout 1800 klayout -zz -r scripts/def2gds.py -rd def=$(ECO_DIR)/final.def -rd gds=$@ -rd top=rsse \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd empty='^fake' > $(ECO_DIR)/final_gds.log 2>&1 || { tail -5 $(ECO_DIR)/final_gds.log; exit 1; }
	tail -1 $(ECO_DIR)/final_gds.log

# The router's markers, the metal revision that the wiring gives against the
# patched RTL, then the wiring of every net against the start, with the
# layers whose shapes changed. The stage fails on a marker, on a revision
# other than the patched one, on a moved wire of a net that the patch list
# does not touch, and on a changed shape outside M1 to M4.

metal-eco: $(ECO_SYNTH_DIR)/rsse_named.v $(ECO_DIR)/final.gds $(ECO_DIR)/final.spef
	@test -f $(ECO_DIR)/route_drc.rpt || { echo "metal-eco: no router report $(ECO_DIR)/route_drc.rpt"; exit 1; }
	@test ! -s $(ECO_DIR)/route_drc.rpt || { echo "metal-eco: router markers left in $(ECO_DIR)/route_drc.rpt"; exit 1; }
	$(PYTHON) scripts/check_revision.py --def $(ECO_DIR)/final.def --rtl $(ECO_DESIGN)/rtl/rsse_pkg.sv
	$(PYTHON) scripts/compare_routing.py --start $(FLOW_DIR)/final.def --result $(ECO_DIR)/final.def \
	  --touched $(ECO_DIR)/touched_nets.txt --lef $(TECH_LEF) --hold --layers $(ECO_LAYERS) \
	  --out $(ECO_DIR)/routing_changes.txt

# Setup and hold of the worst path through every pin of every touched net,
# old loads included, at SS and FF in both modes, on the parasitics of the
# ECO's sign-off run
ECO_PATH_RUNS := slow-func fast-func slow-shift fast-shift
metal-eco-paths: $(ECO_DIR)/final.odb
	$(foreach run,$(ECO_PATH_RUNS), \
	  PATHS_ROLE=$(word 1,$(subst -, ,$(run))) PATHS_MODE=$(word 2,$(subst -, ,$(run))) PATHS_DB=$(ECO_DIR)/final.odb \
	  PATHS_SPEF=$(ECO_SIGNOFF)/parasitics/$(if $(filter slow,$(word 1,$(subst -, ,$(run)))),SS,FF).spef \
	  PATHS_NETS=$(ECO_DIR)/touched_nets.txt PATHS_OUT=$(ECO_DIR)/paths_$(run).txt \
	  $(call layout,scripts/eco_paths.tcl,$(ECO_DIR)/paths_$(run).log) && \
	  grep "^worst" $(ECO_DIR)/paths_$(run).txt &&) true

# Picture of the ECO's new wires over the cells near them. ECO_WINDOW is in
# um and ECO_PICTURE_OUT may be doc/ for the documents.
ECO_WINDOW      ?= 25 84 165 102
ECO_PICTURE_OUT ?= $(ECO_DIR)
eco-picture: $(ECO_DIR)/final.def
	timeout 900 $(PYTHON) scripts/eco_picture.py --start $(FLOW_DIR)/final.def --result $(ECO_DIR)/final.def \
	  --touched $(ECO_DIR)/touched_nets.txt --connections $(ECO_SOURCE)/connections.txt \
	  --lef $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --window $(ECO_WINDOW) --width 2400 --out $(ECO_PICTURE_OUT)/eco_$(ECO).png --title "ECO $(ECO), new wires on the released layout"

# Arcs of the ECO's committed timing models that differ from the release's
# by 2 ps or more, for the release note
eco-views-compare:
	$(foreach corner,SS TT FF,echo "eco-views-compare: $(corner)" && \
	  $(PYTHON) scripts/compare_liberty.py --before views/rsse_$(corner).lib --after $(ECO_SOURCE)/views/rsse_$(corner).lib --threshold 2 &&) true
	cmp views/rsse.lef $(ECO_SOURCE)/views/rsse.lef && echo "eco-views-compare: the abstract equals the release's"

# The frozen check of the sign-off command on the ECO's layout against the
# released one
metal-eco-frozen: metal-eco
	timeout 3600 signoff run $(ECO_CONFIG) -D build=$(BUILD) -D eco=$(ECO) --only frozen --out $(BUILD)/signoff/rsse_eco_frozen

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The digest must stop a start with one cell moved by one site, the
# routing comparison an ECO whose touched nets it is not told and one whose
# shapes leave the layers that it is given, and the naming of the ECO's
# registers a register line that names no register of the synthesis.
ECO_SELFTEST = $(BUILD)/selftest/eco
metal-eco-selftest: $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $(ECO_SYNTH_DIR)/rsse.v
	@mkdir -p $(ECO_SELFTEST)
	$(PYTHON) scripts/base_digest.py --def $(FLOW_DIR)/final.def $(BASE_VERSIONS) --out $(ECO_SELFTEST)/base_layers.txt
	perl -pe 'if (!$$moved && /^ *- / && !/FILLER|DECAP|TAPCELL/ && s/(\+ PLACED \( )(\d+)/$$1.($$2 + 54)/e) { $$moved = 1 }' \
	  $(FLOW_DIR)/final.def > $(ECO_SELFTEST)/moved.def
	! cmp -s $(FLOW_DIR)/final.def $(ECO_SELFTEST)/moved.def
	$(PYTHON) scripts/base_digest.py --def $(FLOW_DIR)/final.def $(BASE_VERSIONS) --compare $(ECO_SELFTEST)/base_layers.txt
	! $(PYTHON) scripts/base_digest.py --def $(ECO_SELFTEST)/moved.def $(BASE_VERSIONS) --compare $(ECO_SELFTEST)/base_layers.txt \
	  > $(ECO_SELFTEST)/moved.log
	cat $(ECO_SELFTEST)/moved.log
	grep -q "^  row at y .*: committed" $(ECO_SELFTEST)/moved.log
	: > $(ECO_SELFTEST)/no_touched_nets.txt
	! $(PYTHON) scripts/compare_routing.py --start $(FLOW_DIR)/final.def --result $(ECO_DIR)/final.def \
	  --touched $(ECO_SELFTEST)/no_touched_nets.txt --lef $(TECH_LEF) --hold --out $(ECO_SELFTEST)/untold.txt
	grep "untouched nets moved" $(ECO_SELFTEST)/untold.txt
	! $(PYTHON) scripts/compare_routing.py --start $(FLOW_DIR)/final.def --result $(ECO_DIR)/final.def \
	  --touched $(ECO_DIR)/touched_nets.txt --lef $(TECH_LEF) --layers M1,V1,M2,V2,M3 --out $(ECO_SELFTEST)/narrow.txt
	grep "outside the ECO's layers" $(ECO_SELFTEST)/narrow.txt
	sed 's/^register spare_38_ring_0 .*/register spare_38_ring_0 u_ring.no_such_register/' $(ECO_SOURCE)/connections.txt \
	  > $(ECO_SELFTEST)/bad_register.txt
	! $(PYTHON) scripts/eco_register_names.py --netlist $(ECO_SYNTH_DIR)/rsse.v --connections $(ECO_SELFTEST)/bad_register.txt \
	  --out $(ECO_SELFTEST)/bad_register.v > $(ECO_SELFTEST)/bad_register.log 2>&1
	grep "names 0 instances" $(ECO_SELFTEST)/bad_register.log
