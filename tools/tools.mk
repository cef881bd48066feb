# ============================================================================
# tools.mk  Command lines of the synthesis, layout, simulation and equivalence tools
# ============================================================================

# Every tool run is bounded in time and pinned to $(THREADS) threads.

SYNTH_TIMEOUT  ?= 3600
LAYOUT_TIMEOUT ?= 7200
SIM_TIMEOUT    ?= 600
EQUIV_TIMEOUT  ?= 3600

# Versions of the synthesis and layout tools as they print them, without
# the tools' names, for files that record what built a layout
SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1 | sed -n '1s/^gatesyn //p')
LAYOUT_VERSION    = $(shell laypnr --version 2>&1 | sed -n '1s/^laypnr //p')

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
define synthesize
	mkdir -p $(2)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) timeout $(SYNTH_TIMEOUT) \
	  gatesyn --run-record $(2)/run_record.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# $(call reference,TOP,OUT_FILE,RTL_FILES,LIBERTY_FILES)
define reference
	timeout $(SYNTH_TIMEOUT) gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) -o $(2) $(3)
endef

# $(call harness_netlist,TOP,BLOCK,BLOCK_LIB,OUT_FILE,RTL_FILES)
# The block is a cell of its timing view and stays a black box, so only the
# package, the block's top and the harness are read. The kit's inverters and
# gates are there for the mapper alone: the harness holds no logic.
define harness_netlist
	mkdir -p $(dir $(4))
	timeout $(SYNTH_TIMEOUT) gatesyn --top $(1) --blackbox $(2) --same-polarity --threads $(THREADS) \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	  --lib $(3) -o $(4) $(filter %_pkg.sv %/$(2).sv %/$(1).sv,$(5)) > $(basename $(4)).log 2>&1 \
	  || { tail -20 $(basename $(4)).log; exit 1; }
	grep -h "FLOW-040" $(basename $(4)).log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Hook of the metal-only ECO stage: the router's own layer range for the
# ECO's nets, and its wiring check after the route
ECO_ROUTE_HOOK := tools/eco_route.tcl

# $(call layout,SCRIPT,LOG)
define layout
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) timeout $(LAYOUT_TIMEOUT) \
	  laypnr -exit $(1) > $(2) 2>&1 || { grep -v "^read \|STA-1212\|Warning 1212" $(2) | tail -20; exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE_LIST,C_MODEL,TOP,SEED,PLUSARGS,LOG)
define simulate
	timeout $(SIM_TIMEOUT) poppy sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) $(2) --top $(3) --seed $(4) $(5) > $(6) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,JOB_FILE,LOG)
define equivalence
	timeout $(EQUIV_TIMEOUT) eqcheck --config $(1) > $(2) 2>&1
endef

include tools/equiv.mk
include tools/xcheck.mk
