#!/usr/bin/env bash
# =============================================================================
# check_cases.sh : committed testbench cases against the case generator
# =============================================================================
#
# Usage: tests/check_cases.sh [CASES_DIR]   (default: tests/cases)

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cases=${1:-tests/cases}
out=build/cases_check
rm -rf "$out"
mkdir -p "$out/block" "$out/b8"

# ---------------------------------------------------------------- generate
python3 model/gen_cases.py "$out/block" > "$out/block.log"
python3 model/gen_cases.py "$out/b8" designs/divot_cxs_b8.json > "$out/b8.log"

# ---------------------------------------------------------------- compare
failed=0
compare() {
  local generated=$1 committed=$2 count=0 file
  for file in "$generated"/*.hex; do
    count=$((count + 1))
    if ! cmp -s "$file" "$committed/$(basename "$file")"; then
      echo "cases: $committed/$(basename "$file") differs from the generator's output"
      failed=$((failed + 1))
    fi
  done
  for file in "$committed"/*.hex; do
    if [ ! -e "$generated/$(basename "$file")" ]; then
      echo "cases: $file is not written by the generator"
      failed=$((failed + 1))
    fi
  done
  if [ "$count" -eq 0 ]; then
    echo "cases: the generator wrote no case for $committed"
    failed=$((failed + 1))
  fi
}
compare "$out/block" "$cases"
compare "$out/b8" "$cases/b8"

if [ "$failed" -ne 0 ]; then
  echo "cases: FAIL $failed files"
  exit 1
fi
echo "cases: PASS every case file of $cases and $cases/b8 equals the generator's output"
