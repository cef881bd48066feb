#!/bin/sh
# ============================================================================
# run.sh  Control group unit tests
# ============================================================================

set -eu

BUILD=${BUILD:-build/ctrl/unit}
HERE=tests/unit/ctrl
ROOT=$(pwd)
MODELS="tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv"
COMMON="rtl/rsse_pkg.sv rtl/rsse_clock_gate.sv rtl/rsse_sram_256x64.sv"
DPI="$HERE/model_dpi.c model/rsse_model.c"

mkdir -p "$BUILD"
passed=0
failed=0

# Lint
for unit in ingress prefilter blockbuf ctrl; do
  timeout 300 verilator --lint-only -Wall $HERE/lint.vlt $COMMON $MODELS \
    rtl/rsse_bias_rom.sv rtl/rsse_$unit.sv --top-module rsse_$unit
  echo "lint rsse_$unit clean"
done

# Benches
build() {
  name=$1
  shift
  timeout 900 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_$name --Mdir "$BUILD/$name" -o sim \
    -CFLAGS "-O1 -I$ROOT/model" -LDFLAGS -lm "$@" >"$BUILD/$name.build.log" 2>&1
}

build ingress rtl/rsse_ingress.sv $HERE/tb_ingress.sv
build prefilter $COMMON $MODELS rtl/rsse_bias_rom.sv rtl/rsse_prefilter.sv rtl/rsse_blockbuf.sv rtl/rsse_ctrl.sv \
  $HERE/tb_prefilter.sv $DPI
build sched $COMMON $MODELS rtl/rsse_blockbuf.sv rtl/rsse_ctrl.sv $HERE/tb_sched.sv $DPI

# One run: bench, expected verdict, plusargs
run_case() {
  name=$1
  verdict=$2
  shift 2
  log="$BUILD/$name$(echo "$*" | tr -dc 'a-z0-9').log"
  if timeout 300 "$BUILD/$name/sim" "$@" >"$log" 2>&1 && grep -q "^tb_$name: PASS" "$log"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$verdict" ]; then
    passed=$((passed + 1))
    echo "ok   $name $* ($result)"
  else
    failed=$((failed + 1))
    echo "MISS $name $* ($result, expected $verdict)"
    grep -m 5 "tb_$name\|Assertion\|Error" "$log" || true
  fi
}

for seed in 1 2 3; do
  run_case ingress pass +verilator+seed+$seed
  run_case prefilter pass +verilator+seed+$seed
  run_case sched pass +verilator+seed+$seed
done

# Each check must catch a deliberately wrong expectation
run_case ingress fail +break=1
run_case prefilter fail +break=1
run_case prefilter fail +break=2
run_case prefilter fail +break=3
run_case sched fail +break=1
run_case sched fail +break=2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
