# ============================================================================
# Makefile  Ring and crossing unit test
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/top/unit_ring
THREADS ?= 2
SEEDS   ?= 1 2 3

RTL := $(ROOT)/rtl/rsse_pkg.sv \
       $(ROOT)/rtl/rsse_sync.sv \
       $(ROOT)/rtl/rsse_reset_sync.sv \
       $(ROOT)/rtl/rsse_handshake.sv \
       $(ROOT)/rtl/rsse_cdc.sv \
       $(ROOT)/rtl/rsse_metal_revision.sv \
       $(ROOT)/rtl/rsse_ring.sv

MODELS := $(ROOT)/tb/models/TIEHIx1_ASAP7_75t_L.sv \
          $(ROOT)/tb/models/TIELOx1_ASAP7_75t_L.sv

TB := rsse_ring_responder.sv rsse_ring_copy.sv rsse_ring_tb.sv

.PHONY: test lint clean

test: $(BUILD)/rsse_ring_tb
	@for seed in $(SEEDS); do \
	  timeout 300 $(BUILD)/rsse_ring_tb +verilator+seed+$$seed +verilator+rand+reset+2 +verilator+error+limit+50 \
	    > $(BUILD)/run_$$seed.log 2>&1 ; \
	  grep -q '^BENCH PASS' $(BUILD)/run_$$seed.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/run_$$seed.log || \
	    { echo "seed $$seed failed, see $(BUILD)/run_$$seed.log"; exit 1; }; \
	  echo "seed $$seed: $$(grep 'checks,' $(BUILD)/run_$$seed.log)"; \
	done

$(BUILD)/rsse_ring_tb: $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)
	timeout 600 verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal \
	  --x-initial unique --x-assign unique \
	  --top-module rsse_ring_tb --Mdir $(BUILD)/obj -o $(BUILD)/rsse_ring_tb \
	  $(RTL) $(MODELS) $(TB) > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

# The package's widths are used by other units only, so UNUSEDPARAM is
# waived when a unit is linted alone.
lint:
	timeout 120 verilator --lint-only -Wall --top-module rsse_ring -Wno-UNUSEDPARAM $(filter-out %rsse_cdc.sv %rsse_handshake.sv %rsse_sync.sv %rsse_reset_sync.sv,$(RTL)) $(MODELS)
	timeout 120 verilator --lint-only -Wall --top-module rsse_cdc -Wno-UNUSEDPARAM $(filter-out %rsse_ring.sv %rsse_metal_revision.sv %rsse_reset_sync.sv,$(RTL))

clean:
	rm -rf $(BUILD)
