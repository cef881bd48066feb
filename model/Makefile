# ============================================================================
# Makefile  Reference model, case generator and gain sweep
# ============================================================================

CC          ?= cc
PYTHON      ?= python3
CFLAGS      ?= -std=c99 -O2 -Wall -Wextra -pedantic -ffp-contract=off
BUILD       ?= ../build/model
CASES       ?= ../tests/cases
CASE_NAMES  := basic workload commit framing qam16 qam64 grid7 noisy stress init clamp \
               clean1024 clean1024m clean256 clean64 clean16
STATE_COUNTS := 2 8 4

.PHONY: all check cases sweep clean

all: $(BUILD)/rsse_gen $(BUILD)/rsse_sweep

$(BUILD):
	mkdir -p $@

$(BUILD)/rsse_gen: rsse_gen.c rsse_model.c rsse_model.h rsse_bias.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ rsse_gen.c rsse_model.c -lm

$(BUILD)/rsse_sweep: rsse_sweep.c rsse_model.c rsse_model.h rsse_bias.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ rsse_sweep.c rsse_model.c -lm

# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

# The bias tables must match their generator. The second run negates one
# twiddle and must fail, so a check that passes on anything is caught here,
# and the third, without the bias tables, must fail the clean channel at
# every state count.
check: $(BUILD)/rsse_gen
	timeout 60 $(PYTHON) ../scripts/gen_bias.py $(BUILD)/rsse_bias_rom.sv $(BUILD)/rsse_bias.h
	cmp $(BUILD)/rsse_bias_rom.sv $(RTL_DIR)/rsse_bias_rom.sv
	cmp $(BUILD)/rsse_bias.h rsse_bias.h
	timeout 60 $(BUILD)/rsse_gen --self-check
	! timeout 60 $(BUILD)/rsse_gen --self-check --flip-twiddle 37 > $(BUILD)/flipped.log
	grep -q '^FAIL  forward transform' $(BUILD)/flipped.log
	! timeout 60 $(BUILD)/rsse_gen --self-check --no-bias-tables > $(BUILD)/no_bias.log
	test $$(grep -c '^FAIL  clean channel' $(BUILD)/no_bias.log) -eq 3
	timeout 60 $(BUILD)/rsse_gen --revision $$($(RTL_REVISION) $(RTL_DIR)/rsse_pkg.sv $(RTL_DIR)/rsse_ring.sv)
	sed "s/\(METAL_REVISION *= *8'h\)[0-9A-Fa-f]*/\15A/" $(RTL_DIR)/rsse_pkg.sv > $(BUILD)/metal_5a_pkg.sv
	! timeout 60 $(BUILD)/rsse_gen --revision $$($(RTL_REVISION) $(BUILD)/metal_5a_pkg.sv $(RTL_DIR)/rsse_ring.sv) \
	  > $(BUILD)/metal_5a.log
	grep -q '^FAIL  REVISION of the model and the RTL .* RTL 0x0000145A' $(BUILD)/metal_5a.log

# REVISION from the RTL: BASE from the ring, METAL from the package. The
# second run above uses a copy of the package with METAL set to 0x5A.
RTL_DIR      ?= ../rtl
RTL_REVISION := sh -c 'printf "%s%s" \
  "$$(sed -n "s/.*BASE_REVISION *= *8.h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/\1/p" "$$1")" \
  "$$(sed -n "s/.*METAL_REVISION *= *8.h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/\1/p" "$$0")"'

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases: $(BUILD)/rsse_gen
	set -e; for states in $(STATE_COUNTS); do \
	  for name in $(CASE_NAMES); do \
	    dir=$(CASES)/states$$states/$$name; \
	    rm -rf $$dir; \
	    mkdir -p $$dir; \
	    dumps=; \
	    if [ $$name = basic ]; then dumps=--dumps; fi; \
	    timeout 60 $(BUILD)/rsse_gen --case $$name --states $$states --out $$dir $$dumps; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Gain and alignment sweep
# ----------------------------------------------------------------------------

sweep: $(BUILD)/rsse_sweep
	set -e; for qam in 3 2 1 0; do \
	  timeout 300 $(BUILD)/rsse_sweep --blocks 200 --qam $$qam --input-step $$((1 << (7 - qam))); \
	done

clean:
	rm -rf $(BUILD)
