#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the testbench in Verilator and run its cases
# =============================================================================
#
# Usage: tests/run_bench.sh [RUN...]   (default: every run)

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(workload latency reuse capacity collide backpressure reset ring errors
      random1 random2 random3)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
out=build/tb/verilator
mkdir -p "$out"

# ---------------------------------------------------------------- stale cases
python3 model/gen_cases.py "$out/cases" > "$out/cases.log"
for file in "$out"/cases/*.hex; do
  if ! cmp -s "$file" "tests/cases/$(basename "$file")"; then
    echo "tests/cases/$(basename "$file") differs from model/gen_cases.py output"
    exit 1
  fi
done

# ---------------------------------------------------------------- build
sources=(rtl/cxs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cxs_pkg.sv ] || sources+=("$file")
done
sources+=(models/*.sv tb/divot_cxs_tb.sv)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module divot_cxs_tb -Mdir "$out/obj" -o divot_cxs_tb \
  "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  exit 1
}

# ---------------------------------------------------------------- runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$out/obj/divot_cxs_tb" "+test=$run" +period_ns=1.111 > "$out/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  figures=$(grep '^FIGURE' "$out/$run.log" | tr '\n' ' ' || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/$run.log"; then
    printf '%-14s pass %6.2f s  %s\n' "$run" "$seconds" "$figures"
  else
    printf '%-14s FAIL %6.2f s  %s\n' "$run" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$out/$run.log")"
    failed=$((failed + 1))
  fi
done
printf 'total %.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" \
  "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
