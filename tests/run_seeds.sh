#!/usr/bin/env bash
# =============================================================================
# run_seeds.sh : testbench cases across testbench seeds, at both bank counts
# =============================================================================
#
# Usage: tests/run_seeds.sh rate     the workload case at case seeds 1 to 40,
#                                    six and eight banks, ARB[0] at 1 and at 0;
#                                    each figure must be 2.000 releases a cycle
#        tests/run_seeds.sh random   random1 to random3 at testbench seeds 1 to
#                                    41, six banks; each run must pass
#
# The workload keeps its lanes ready, so the testbench's +seed changes nothing
# in it. Its case seed, which orders each feed's words, is varied instead, and
# those cases are generated into the build folder. The random cases are the
# committed ones, run with the testbench's +seed. RTL_DIR (default rtl) names
# the RTL to simulate, so that the check can be run on a changed copy.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-}
rtl=${RTL_DIR:-rtl}
out=${SEEDS_OUT:-build/seeds/$mode}
case "$mode" in
  rate)   counts="6 8"; seeds=$(seq 1 "${RATE_SEEDS:-40}") ;;
  random) counts="6";   seeds=$(seq 1 41) ;;
  *) echo "seeds: give rate or random"; exit 2 ;;
esac
[ -f "$rtl/cxs_pkg.sv" ] || { echo "seeds: no RTL in $rtl"; exit 2; }
mkdir -p "$out"

# ---------------------------------------------------------------- file lists
for banks in $counts; do
  mkdir -p "$out/b$banks"
  {
    echo "+define+CXS_BANKS=$banks"
    echo "$rtl/cxs_pkg.sv"
    for file in "$rtl"/*.sv; do
      [ "$(basename "$file")" = cxs_pkg.sv ] || echo "$file"
    done
    ls models/*.sv
    echo tb/divot_cxs_tb.sv
  } > "$out/b$banks/files.f"
done

# ---------------------------------------------------------------- workload cases
# The testbench reads a case below tests/cases, so the path is given from there
cases=""
if [ "$mode" = rate ]; then
  python3 model/gen_cases.py "$out/cases/b6" design.json "${RATE_SEEDS:-40}" > "$out/cases.log"
  python3 model/gen_cases.py "$out/cases/b8" designs/divot_cxs_b8.json "${RATE_SEEDS:-40}" >> "$out/cases.log"
  cases=$(realpath --relative-to=tests/cases "$out/cases")
fi

# ---------------------------------------------------------------- runs
# One line a set: its figures by seed, its minimum and the seeds below 2.000.
failed=0
run_set() {
  local banks=$1 test=$2 label=$3 seed log last figure figures="" low="" min=""
  local prefix="" run
  [ "$banks" = 6 ] || prefix="b$banks/"
  for seed in $seeds; do
    log=$out/b$banks/$test.$seed.log
    if [ "$mode" = rate ]; then
      run=(+test="$cases/b$banks/${test}_s$seed")
    else
      run=(+test="$prefix$test" "+seed=$seed")
    fi
    tools/sim.sh "$out/b$banks/files.f" divot_cxs_tb 1 "${run[@]}" +period_ns=1.111 > "$log" 2>&1 || true
    last=$(tail -n 1 "$log")
    if [ "$last" != "BENCH PASS" ] || grep -qiE 'BENCH FAIL|error|assertion' "$log"; then
      echo "seeds: $label seed $seed FAIL: $(grep -m1 -iE 'BENCH FAIL|error|assertion' "$log" || echo "$last")"
      failed=$((failed + 1))
      continue
    fi
    [ "$mode" = rate ] || continue
    figure=$(sed -n 's/^FIGURE releases_per_cycle \([0-9.][0-9.]*\)$/\1/p' "$log")
    if [ -z "$figure" ]; then
      echo "seeds: $label seed $seed gives no release rate"
      failed=$((failed + 1))
      continue
    fi
    figures="$figures $figure"
    if [ -z "$min" ] || awk "BEGIN { exit !($figure < $min) }"; then
      min=$figure
    fi
    if awk "BEGIN { exit !($figure < 2.000) }"; then
      low="$low $seed:$figure"
    fi
  done
  if [ "$mode" = rate ]; then
    echo "seeds: $label figures$figures"
    echo "seeds: $label minimum ${min:-none}, below 2.000:${low:- none}"
    if [ -n "$low" ]; then
      failed=$((failed + 1))
    fi
  else
    echo "seeds: $label ran seeds $(echo $seeds | cut -d' ' -f1) to $(echo $seeds | awk '{print $NF}')"
  fi
}

if [ "$mode" = rate ]; then
  for banks in $counts; do
    run_set "$banks" workload    "$banks banks, ARB[0] = 1"
    run_set "$banks" workload_rr "$banks banks, ARB[0] = 0"
  done
else
  for test in random1 random2 random3; do
    run_set 6 "$test" "6 banks, $test"
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "seeds: FAIL $failed"
  exit 1
fi
echo "seeds: PASS $mode"
