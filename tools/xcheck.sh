#!/bin/sh
# =============================================================================
# xcheck.sh  Four-state reset check of rsse in Poppy
# =============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/bench/xcheck}
mkdir -p "$out"

# Sources: the design's files in the order that design.json gives, the macro
# models and the bench. XCHECK_RTL names a file list that replaces the first two.
list="$out/files.f"
{
  if [ -n "${XCHECK_RTL:-}" ]; then
    cat "$XCHECK_RTL"
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$root/design.json" | sed "s|^|$root/|"
    for file in "$root"/tb/models/*.sv; do
      echo "$file"
    done
  fi
  echo "$root/tb/rsse_tb.sv"
} > "$list"

# Poppy simulates in four states, so every register and memory starts unknown
cd "$root"
status=0
timeout 1800 poppy sim -f "$list" --top rsse_tb --seed 1 --threads 2 \
  +test=xcheck +period_ns=0.851 > "$out/xcheck.log" 2>&1 || status=$?

grep -E '^(ERROR|NOTE|BENCH)' "$out/xcheck.log" | tail -n 20 || true
if [ "$status" -ne 0 ]; then
  echo "xcheck: FAIL, the simulator exited with $status (log in $out/xcheck.log)"
  exit 1
fi
if grep -q 'BENCH FAIL' "$out/xcheck.log" || ! grep -q '^BENCH PASS$' "$out/xcheck.log"; then
  echo "xcheck: FAIL (log in $out/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
