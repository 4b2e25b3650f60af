#!/bin/sh
# =============================================================================
# run.sh : build and run the intake unit testbench
# =============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/intake}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
  --top-module tb_intake --Mdir "$out" -o tb_intake \
  "$root/rtl/cxs_pkg.sv" \
  "$root/rtl/cxs_intake.sv" \
  "$root/rtl/cxs_clock_gate.sv" \
  "$root/models/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/intake/tb_intake.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_intake" "$@" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
