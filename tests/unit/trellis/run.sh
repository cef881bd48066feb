#!/bin/sh
# ============================================================================
# run.sh  Trellis unit tests at every state count
# ============================================================================
# Run from the repository root. Scratch files go to $BUILD (default
# build/trellis/unit). Exits non-zero on any failure.

set -eu

BUILD=${BUILD:-build/trellis/unit}
SEEDS=${SEEDS:-"1 2 3"}
CYCLES=${CYCLES:-20000}
PYTHON=${PYTHON:-python3}
CC=${CC:-cc}
HERE=tests/unit/trellis

RTL="rtl/rsse_pkg.sv rtl/rsse_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv
     rtl/rsse_isi.sv rtl/rsse_isi_product.sv rtl/rsse_tap_sum.sv
     rtl/rsse_isi_offset.sv rtl/rsse_isi_init.sv rtl/rsse_isi_older.sv
     rtl/rsse_slicer.sv rtl/rsse_bmu.sv rtl/rsse_decision.sv rtl/rsse_acs.sv
     rtl/rsse_trellis.sv"
SIM="--binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style"

mkdir -p "$BUILD"
failed=0

pass_or_fail() {
  if grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"; then
    echo "PASS"
  else
    grep -m 3 "Error" "$1" || true
    echo "FAIL"
  fi
}

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

for states in 8 4 2; do
  timeout 300 verilator --lint-only -Wall $HERE/lint.vlt $RTL \
    --top-module rsse_trellis -GSTATES=$states
  echo "lint STATES=$states clean"
done

# ----------------------------------------------------------------------------
# Slicer, every input
# ----------------------------------------------------------------------------

timeout 600 verilator $SIM --top-module rsse_slicer_tb --Mdir "$BUILD/obj_slicer" -o sim \
  rtl/rsse_slicer.sv $HERE/rsse_slicer_tb.sv >"$BUILD/build_slicer.log"
timeout 300 "$BUILD/obj_slicer/sim" >"$BUILD/slicer.log" 2>&1 || true
grep "^slicer" "$BUILD/slicer.log" || true
if [ "$(pass_or_fail "$BUILD/slicer.log" | tail -n 1)" != "PASS" ]; then
  echo "FAIL: slicer"
  failed=1
fi

timeout 300 "$BUILD/obj_slicer/sim" +inject=12345 >"$BUILD/slicer_inject.log" 2>&1 || true
if [ "$(pass_or_fail "$BUILD/slicer_inject.log" | tail -n 1)" = "FAIL" ]; then
  echo "slicer: injected error caught"
else
  echo "FAIL: the slicer check passed an injected error"
  failed=1
fi

# ----------------------------------------------------------------------------
# Trellis against the golden, and the golden against the C model
# ----------------------------------------------------------------------------

MODEL="$BUILD/librsse_model.so"
timeout 300 $CC -std=c99 -O2 -shared -fPIC -o "$MODEL" model/rsse_model.c -lm

for states in 8 4 2; do
  timeout 600 verilator $SIM --top-module rsse_trellis_tb -GSTATES=$states \
    --Mdir "$BUILD/obj_s$states" -o sim $RTL $HERE/rsse_trellis_tb.sv >"$BUILD/build_s$states.log"
done

run_case() {
  states=$1
  seed=$2
  case_dir="$BUILD/s${states}_seed$seed"
  shift 2
  if ! timeout 600 $PYTHON $HERE/trellis_golden.py --states "$states" --seed "$seed" \
       --cycles "$CYCLES" --out "$case_dir" "$@" >"$case_dir.golden.log" 2>&1; then
    cat "$case_dir.golden.log"
    echo "FAIL"
    return
  fi
  cat "$case_dir.golden.log"
  timeout 300 "$BUILD/obj_s$states/sim" +case="$case_dir" +cycles="$CYCLES" \
    >"$case_dir.sim.log" 2>&1 || true
  grep "^trellis" "$case_dir.sim.log" || true
  pass_or_fail "$case_dir.sim.log"
}

for states in 8 4 2; do
  for seed in $SEEDS; do
    result=$(run_case "$states" "$seed" --model "$MODEL")
    echo "$result"
    if [ "$(echo "$result" | tail -n 1)" != "PASS" ]; then
      echo "FAIL: STATES=$states seed=$seed"
      failed=1
    fi
  done
done

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

# One flipped entry bit in the expectation must fail the comparison
result=$(run_case 8 99 --corrupt 100)
echo "$result"
if [ "$(echo "$result" | tail -n 1)" = "FAIL" ]; then
  echo "corrupted expectation caught"
else
  echo "FAIL: a corrupted expectation passed"
  failed=1
fi

# A model run at the wrong state count must fail the model comparison
if timeout 600 $PYTHON $HERE/trellis_golden.py --states 8 --seed 98 --cycles 4000 \
     --out "$BUILD/s8_seed98" --model "$MODEL" --model-states 4 >"$BUILD/model_wrong.log" 2>&1; then
  echo "FAIL: a wrong model run passed"
  failed=1
else
  tail -n 1 "$BUILD/model_wrong.log"
  echo "wrong model run caught"
fi

exit $failed
