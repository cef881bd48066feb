#!/bin/sh
# ============================================================================
# run.sh  Forward and inverse transform unit tests
# ============================================================================
# Run from the repository root. Scratch files go to $BUILD (default
# build/fft/unit). Exits non-zero on any failure.

set -eu

BUILD=${BUILD:-build/fft/unit}
BLOCKS=${BLOCKS:-12}
HERE=tests/unit/fft
PYTHON=${PYTHON:-python3}

RTL="rtl/rsse_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv
     tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
     rtl/rsse_twiddle_rom.sv rtl/rsse_sat16.sv rtl/rsse_cmul.sv
     rtl/rsse_delay_flops.sv rtl/rsse_rf_128x64.sv rtl/rsse_rf_64x64.sv
     rtl/rsse_delay_ram.sv rtl/rsse_dif_stage.sv rtl/rsse_dit_stage.sv
     rtl/rsse_fft.sv rtl/rsse_ifft.sv"

mkdir -p "$BUILD"
passed=0
failed=0

# Generated table and C model
timeout 60 $PYTHON scripts/gen_twiddle.py "$BUILD/rsse_twiddle_rom.sv"
cmp "$BUILD/rsse_twiddle_rom.sv" rtl/rsse_twiddle_rom.sv
echo "twiddle ROM matches its generator"

timeout 300 cc -std=c99 -O2 -Imodel model/rsse_model.c $HERE/model_expect.c -lm \
  -o "$BUILD/model_expect"
"$BUILD/model_expect" table >"$BUILD/model_table.txt"
timeout 60 $PYTHON - "$BUILD/model_table.txt" <<'CHECK'
import sys
sys.path.insert(0, "scripts")
import gen_twiddle
rows = [line.split() for line in open(sys.argv[1])]
table = gen_twiddle.table()
if len(rows) != 256 or any((int(r[1]), int(r[2])) != table[int(r[0])] for r in rows):
    sys.exit("twiddle table differs from the C model")
CHECK
echo "twiddle table matches the C model"

# Lint
for top in rsse_fft rsse_ifft; do
  timeout 300 verilator --lint-only -Wall $RTL --top-module $top
  echo "lint $top clean"
done

# Simulators
for inverse in 0 1; do
  timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_transform -GINVERSE=$inverse \
    --Mdir "$BUILD/obj_$inverse" -o sim $RTL $HERE/tb_transform.sv >"$BUILD/build_$inverse.log"
done

# One case: transform, seed, expected verdict, then golden and bench options
run_case() {
  transform=$1
  seed=$2
  verdict=$3
  golden_options=$4
  shift 4
  inverse=0
  if [ "$transform" = ifft ]; then
    inverse=1
  fi
  case_dir="$BUILD/${transform}_seed$seed$(echo "$golden_options $*" | tr -dc 'a-z0-9_')"
  timeout 300 $PYTHON $HERE/golden.py "$transform" "$case_dir" --seed "$seed" \
    --blocks "$BLOCKS" $golden_options >"$case_dir.golden.log"

  # The golden must agree with the C model, but for a deliberate error
  model=same
  timeout 300 "$BUILD/model_expect" "$transform" "$case_dir" >/dev/null
  if ! cmp -s "$case_dir/expected.hex" "$case_dir/model_expected.hex"; then
    model=different
  fi

  if timeout 300 "$BUILD/obj_$inverse/sim" +vectors="$case_dir" +seed="$seed" "$@" \
      >"$case_dir.sim.log" 2>&1 && grep -q "^tb_transform: PASS" "$case_dir.sim.log"; then
    result=pass
  else
    result=fail
  fi
  case "$verdict/$model" in
    pass/different)
      result="$result, golden differs from the C model"
      ;;
    fail/same)
      case "$golden_options" in
        *twiddle-error*)
          result="$result, twiddle error not seen by the C model"
          ;;
      esac
      ;;
  esac
  if [ "$result" = "$verdict" ]; then
    passed=$((passed + 1))
    echo "ok   $transform seed $seed $golden_options $* ($result)"
  else
    failed=$((failed + 1))
    echo "MISS $transform seed $seed $golden_options $* ($result, expected $verdict)"
    grep -m 5 "tb_transform\|Assertion\|Error" "$case_dir.sim.log" || true
  fi
}

for transform in fft ifft; do
  run_case $transform 1 pass "" +pause=0
  run_case $transform 2 pass "" +pause=1
  run_case $transform 3 pass "" +pause=1
  run_case $transform 4 pass "" +pause=1
  run_case $transform 5 pass "" +pause=1 +reset_at=1700
  run_case $transform 6 pass "" +pause=1 +reset_at=300
  run_case $transform 7 pass "" +pause=0 +reset_at=4000
  run_case $transform 8 pass "--sweep" +pause=1
  run_case $transform 12 pass "--case tests/cases/states8/basic" +pause=1

  # The comparison must catch a twiddle one unit off, and the framing
  # assertion a first marker away from position 0
  run_case $transform 9 fail "--sweep --twiddle-error 37" +pause=1
  run_case $transform 10 fail "--sweep --twiddle-error 200" +pause=0
  run_case $transform 11 fail "" +pause=1 +misframe=700
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
