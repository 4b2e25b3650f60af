#!/bin/sh
# =============================================================================
# run.sh : run the descriptor bank testbench and its mutants
# =============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/bank
mkdir -p "$out/sim"

# The C++ is built at -O1, because the default -Os takes about two minutes on this
# testbench and the run stays well under a second either way.
build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" \
    --top-module tb_bank -Mdir "$1" -o tb_bank \
    "$root/rtl/cxs_pkg.sv" \
    "$root/models/fakeram_256x128.sv" \
    "$root/models/fakeram7_256x32.sv" \
    "$root/models/ICGx2_ASAP7_75t_L.sv" \
    "$root/rtl/cxs_ram_desc.sv" \
    "$root/rtl/cxs_ram_wait.sv" \
    "$root/rtl/cxs_clock_gate.sv" \
    "$root/rtl/cxs_bank_slots.sv" \
    "$root/rtl/cxs_bank_free.sv" \
    "$2" \
    "$root/tests/unit/bank/tb_bank.sv" > "$1/build.log" 2>&1
}

# ---------------------------------------------------------------- RTL
build "$out/sim" "$root/rtl/cxs_bank.sv" || { tail -30 "$out/sim/build.log"; exit 1; }

status=0
timeout 120 "$out/sim/tb_bank" "$@" > "$out/sim/sim.log" 2>&1 || status=$?
cat "$out/sim/sim.log"
if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ checks, 0 errors$' "$out/sim/sim.log"; then
  echo "bank: testbench failed on the RTL (exit $status)"
  exit 1
fi

# ---------------------------------------------------------------- mutants
# Each copy must fail through a check of the free queue test, not through a build error.
run_mutant() {
  name=$1
  dir=$out/mutant_$name
  mkdir -p "$dir"
  sed "$2" "$root/rtl/cxs_bank.sv" > "$dir/cxs_bank.sv"
  if cmp -s "$dir/cxs_bank.sv" "$root/rtl/cxs_bank.sv"; then
    echo "mutant $name  not applied, the RTL text has changed"
    exit 1
  fi
  build "$dir" "$dir/cxs_bank.sv" || {
    echo "mutant $name  failed to build, see $dir/build.log"
    exit 1
  }
  status=0
  timeout 120 "$dir/tb_bank" +test=free_bound > "$dir/sim.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -Eq '^[0-9]+ checks, 0 errors$' "$dir/sim.log"; then
    echo "mutant $name  PASSED, the checks do not see it"
    exit 1
  fi
  first=$(grep -m 1 '^ERROR cycle' "$dir/sim.log") || {
    echo "mutant $name  failed for another reason (exit $status), see $dir/sim.log"
    exit 1
  }
  echo "mutant $name  caught: $first"
}

# delivery allowed with the reserve at the bound
run_mutant reserve_le 's/assign reserve_room = reserve < /assign reserve_room = reserve <= /'

# free queue of six places under the bound of ten
run_mutant queue_six 's/\.QUEUE    (FREE_QUEUE)/.QUEUE    (6)/'

# bound and queue back at six
run_mutant bound_six 's/localparam int FREE_QUEUE    = 10;/localparam int FREE_QUEUE    = 6;/'

echo "bank: 3 mutants caught"
