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

names="bank intake scoreboard crossbar ring slots"
wanted=" ${*:-$names} "
for name in $wanted; do
  [[ " $names " == *" $name "* ]] || { echo "unit: no testbench named $name"; exit 1; }
done

# Some testbenches end with exit code 0 after a failure, so each also needs
# its own pass line in the log.
ran=0
failed=0
unit() {
  local name=$1 pattern=$2 start
  shift 2
  [[ "$wanted" == *" $name "* ]] || return 0
  ran=$((ran + 1))
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1 && grep -Eq "$pattern" "$out/$name.log"; then
    printf 'unit: %-11s pass %4d s\n' "$name" $(( $(date +%s) - start ))
  else
    printf 'unit: %-11s FAIL %4d s, log %s\n' "$name" $(( $(date +%s) - start )) "$out/$name.log"
    grep -m 3 -iE 'error|fail' "$out/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# ---------------------------------------------------------------- units
unit bank       '^[0-9]+ checks, 0 errors$'                sh tests/unit/bank/run.sh
unit intake     '^PASS tb_intake'                          sh tests/unit/intake/run.sh
unit scoreboard '^PASS tb_scoreboard'                      sh tests/unit/scoreboard/run.sh
unit crossbar   '^PASS: 0 errors'                          make --no-print-directory -C tests/unit/xbar run
unit ring       '^PASS: 0 errors'                          make --no-print-directory -C tests/unit/ring run
unit slots      '^slots: 3 seeds passed, 3 mutants caught' sh tests/unit/slots/run.sh

if [ "$failed" -ne 0 ]; then
  echo "unit: $failed of $ran testbenches failed"
  exit 1
fi
echo "unit: every testbench passed ($ran)"
