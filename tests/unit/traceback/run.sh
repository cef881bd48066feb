#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the traceback unit bench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${TRACEBACK_BUILD:-$root/build/traceback/unit}
jobs=${JOBS:-2}
mkdir -p "$work"

sources=(
  rtl/rsse_pkg.sv
  rtl/rsse_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  rtl/rsse_sram_64x256.sv
  tb/models/fakeram7_64x256.sv
  rtl/rsse_tb_slot.sv
  rtl/rsse_tb_cancel.sv
  rtl/rsse_tb_outq.sv
  rtl/rsse_traceback.sv
  rtl/rsse_egress.sv
  tests/unit/traceback/rsse_traceback_tb.sv
)

passed=0
failed=0
missed=()

# A run meets its expectation when it passes, or when it fails with the
# given message in its log.
run() {
  local states=$1 expect=$2 name=$3
  shift 3
  local log="$work/s${states}_${name}.log"
  (cd "$root" && timeout 300 "$work/obj_$states/Vrsse_traceback_tb" "$@") >"$log" 2>&1
  local status=$?
  local result=fail
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -qx 'BENCH FAIL' "$log"; then
    result=pass
  fi
  if [ "$expect" != pass ] && [ "$result" = fail ]; then
    if grep -q -e "$expect" "$log"; then
      result=$expect
    fi
  fi
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
    echo "ok    STATES=$states $name: $(grep -m1 -e '^outputs' -e 'Assertion failed' "$log")"
  else
    failed=$((failed + 1))
    missed+=("STATES=$states $name")
    echo "MISS  STATES=$states $name: $result, expected $expect (log $log)"
  fi
}

for states in 2 4 8; do
  (cd "$root" && timeout 900 verilator --binary --timing --assert -j "$jobs" \
     -GSTATES=$states --top-module rsse_traceback_tb -Mdir "$work/obj_$states" \
     "${sources[@]}") >"$work/build_$states.log" 2>&1
  if [ $? -ne 0 ]; then
    failed=$((failed + 1))
    missed+=("STATES=$states build")
    echo "MISS  STATES=$states build failed (log $work/build_$states.log)"
    continue
  fi

  run "$states" pass full       +mode=full +blocks=8 +seed=1
  run "$states" pass gaps_1     +mode=gaps +blocks=6 +seed=1
  run "$states" pass gaps_2     +mode=gaps +blocks=6 +seed=2
  run "$states" pass jitter     +mode=jitter +blocks=6 +seed=3
  run "$states" pass reset      +mode=full +blocks=4 +seed=4 +reset_at=3001
  if [ -d "$root/tests/cases/states$states/basic" ]; then
    run "$states" pass case     +case=tests/cases/states$states/basic
    run "$states" "slot 0 step 100: got" case_corrupt +case=tests/cases/states$states/basic +corrupt=1
  fi

  # Bad inputs that the checks must catch
  run "$states" "slot 0 step 100: got" corrupt   +mode=gaps +blocks=2 +seed=5 +corrupt=1
  run "$states" "a_trace_free"         overdrive +mode=overdrive +seed=6
  run "$states" "a_bank_depth"         freeze    +mode=full +blocks=3 +seed=7 +freeze_at=1500
  run "$states" "a_last"               bad_last  +mode=gaps +blocks=1 +seed=8 +bad_last=1
done

for name in "${missed[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
