#!/bin/sh
# =============================================================================
# run.sh : build and run the descriptor bank unit testbench
# =============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/bank/sim
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_bank -Mdir "$out" -o tb_bank \
  "$root/rtl/cxs_pkg.sv" \
  "$root/models/fakeram_256x128.sv" \
  "$root/models/fakeram7_256x32.sv" \
  "$root/models/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/cxs_ram_desc.sv" \
  "$root/rtl/cxs_ram_wait.sv" \
  "$root/rtl/cxs_clock_gate.sv" \
  "$root/rtl/cxs_bank_slots.sv" \
  "$root/rtl/cxs_bank_free.sv" \
  "$root/rtl/cxs_bank.sv" \
  "$root/tests/unit/bank/tb_bank.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/tb_bank" "$@"
