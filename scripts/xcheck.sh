#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : unknown control outputs of the RTL after reset
# =============================================================================
#
# Usage: scripts/xcheck.sh [--case tests/cases/FILE.sv] [--seed N] [--strict]

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case_file=
seed=1
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_file=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --strict) plusargs+=(+strict); shift ;;
    *) echo "xcheck: unknown option $1"; exit 2 ;;
  esac
done

name=rtl
[ -z "$case_file" ] || name=$(basename "$case_file" .sv)
[ ${#plusargs[@]} -eq 0 ] || name=$name.strict
design=${DESIGN_JSON:-design.json}
out=${FLOW_BUILD:-build}/dft/xcheck/$name
mkdir -p "$out"

# ---------------------------------------------------------------- file list
# A case named xcheck_FILE.sv stands in for rtl/FILE.sv. The design
# description's defines, such as a derivative's bank count, come first.
python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([f"+define+{k}={v}" for k, v in (d.get("defines") or {}).items()] + d["files"]))' "$design" \
  > "$out/rtl.f"
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || { echo "xcheck: no case $case_file"; exit 1; }
  target=rtl/$(basename "$case_file" | sed 's/^xcheck_//')
  grep -qx "$target" "$out/rtl.f" || { echo "xcheck: $case_file replaces no RTL file"; exit 1; }
  sed -i "s|^$target\$|$case_file|" "$out/rtl.f"
fi
{ cat "$out/rtl.f"; ls models/*.sv; echo tests/xcheck/tb_xcheck.sv; } > "$out/files.f"

# ---------------------------------------------------------------- run
start=$(date +%s.%N)
status=0
timeout 600 tools/sim.sh "$out/files.f" tb_xcheck "$seed" ${plusargs[@]+"${plusargs[@]}"} > "$out/sim.log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E '^(XCHECK|register)' "$out/sim.log" || true

passed=0
[ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$out/sim.log" && passed=1
if [ -n "$case_file" ]; then
  if [ "$passed" -eq 1 ]; then
    echo "$name: the check passed a bad design"
    exit 1
  fi
  grep -q '^XCHECK .* = ' "$out/sim.log" || { echo "$name: failed for another reason, see $out/sim.log"; exit 1; }
  printf '%s: failed as expected, %.1f s\n' "$name" "$seconds"
  exit 0
fi
if [ "$passed" -eq 0 ]; then
  printf 'x check FAIL (exit %d), %.1f s, see %s\n' "$status" "$seconds" "$out/sim.log"
  exit 1
fi
printf 'x check pass, %.1f s\n' "$seconds"
