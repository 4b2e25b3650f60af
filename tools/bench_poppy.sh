#!/usr/bin/env bash
# =============================================================================
# bench_poppy.sh : run the testbench cases in Poppy, four-state
# =============================================================================
#
# Usage: tools/bench_poppy.sh [RUN...]   (default: every run)

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(workload latency reuse capacity collide backpressure reset ring errors
      random1 random2 random3)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
out=build/tb/poppy
mkdir -p "$out"

sources=(rtl/cxs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cxs_pkg.sv ] || sources+=("$file")
done
sources+=(models/*.sv tb/divot_cxs_tb.sv)

failed=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  poppy sim "${sources[@]}" --top divot_cxs_tb "+test=$run" +period_ns=1.111 \
    > "$out/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$out/$run.log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$run.log"; then
    printf '%-14s pass %6.2f s\n' "$run" "$seconds"
  else
    printf '%-14s FAIL %6.2f s  %s\n' "$run" "$seconds" \
      "$(grep -m1 'BENCH FAIL\|rror' "$out/$run.log" || tail -n 1 "$out/$run.log")"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
