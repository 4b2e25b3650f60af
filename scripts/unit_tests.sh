#!/usr/bin/env bash
# =============================================================================
# unit_tests.sh : build and run every unit testbench
# =============================================================================
#
# Usage: scripts/unit_tests.sh [NAME...]   (default: every unit)

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/unit
mkdir -p "$out"

# ---------------------------------------------------------------- units
# Some testbenches end with exit code 0 after a failure, so each also needs
# its own pass line in the log.
declare -A pattern=(
  [bank]='^[0-9]+ checks, 0 errors$'
  [intake]='^PASS tb_intake'
  [scoreboard]='^PASS tb_scoreboard'
  [crossbar]='^PASS: 0 errors'
  [ring]='^PASS: 0 errors'
  [slots]='^slots: 3 seeds passed, 2 mutants caught'
)
declare -A command=(
  [bank]='sh tests/unit/bank/run.sh'
  [intake]='sh tests/unit/intake/run.sh'
  [scoreboard]='sh tests/unit/scoreboard/run.sh'
  [crossbar]='make --no-print-directory -C tests/unit/xbar run'
  [ring]='make --no-print-directory -C tests/unit/ring run'
  [slots]='sh tests/unit/slots/run.sh'
)
names=(bank intake scoreboard crossbar ring slots)
if [ $# -gt 0 ]; then
  names=("$@")
fi

# ---------------------------------------------------------------- runs
failed=0
for name in "${names[@]}"; do
  if [ -z "${command[$name]:-}" ]; then
    echo "unit: no testbench named $name"
    exit 1
  fi
  start=$(date +%s)
  if ${command[$name]} > "$out/$name.log" 2>&1 && grep -Eq "${pattern[$name]}" "$out/$name.log"; then
    printf 'unit: %-11s pass %4d s\n' "$name" $(( $(date +%s) - start ))
  else
    printf 'unit: %-11s FAIL %4d s, log %s\n' "$name" $(( $(date +%s) - start )) "$out/$name.log"
    grep -m 3 -iE 'error|fail' "$out/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit: $failed of ${#names[@]} testbenches failed"
  exit 1
fi
echo "unit: every testbench passed (${#names[@]})"
