#!/bin/sh
# =============================================================================
# run.sh : build and run the scoreboard unit testbench
# =============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/scoreboard}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
  --top-module tb_scoreboard --Mdir "$out" -o tb_scoreboard \
  "$root/rtl/cxs_pkg.sv" \
  "$root/rtl/cxs_scoreboard.sv" \
  "$root/rtl/cxs_scoreboard_queue.sv" \
  "$root/rtl/cxs_scoreboard_update.sv" \
  "$root/rtl/cxs_regfile.sv" \
  "$root/models/fakeregfile_128x64.sv" \
  "$root/tests/unit/scoreboard/tb_scoreboard.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_scoreboard" "$@" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
