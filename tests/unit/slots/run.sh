#!/bin/sh
# =============================================================================
# run.sh : run the slot bits testbench and its mutants
# =============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/slots
mkdir -p "$out"

# The simulator starts a thread per core unless it is pinned, so it is held to two cores
sim() {
  taskset -c 0,1 timeout 120 tools/sim.sh "$@"
}

now_ms() {
  echo $(( $(date +%s%N) / 1000000 ))
}

write_list() {
  printf '%s\n' "$root/rtl/cxs_pkg.sv" "$1" "$root/tests/unit/slots/tb_slots.sv" > "$2"
}

# ---------------------------------------------------------------- file list
write_list "$root/rtl/cxs_bank_slots.sv" "$out/slots.f"
echo "file list   $out/slots.f"

# ---------------------------------------------------------------- seeds
failed=0
for seed in 1 2 3; do
  log=$out/seed$seed.log
  start=$(now_ms)
  status=0
  sim "$out/slots.f" tb_slots "$seed" +seed="$seed" > "$log" 2>&1 || status=$?
  time_ms=$(( $(now_ms) - start ))
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "SLOTS PASS" ]; then
    echo "seed $seed      SLOTS PASS, $(grep -m 1 '^seed' "$log" | cut -d, -f2-3 | sed 's/^ //'), $time_ms ms"
  else
    echo "seed $seed      FAIL (exit $status), see $log"
    grep -m 3 '^SLOTS FAIL' "$log" || tail -n 5 "$log"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "slots: testbench failed on the RTL"
  exit 1
fi

# ---------------------------------------------------------------- mutants
# Each copy must fail through a check of the testbench, not through a build error.
run_mutant() {
  name=$1
  dir=$out/mutant_$name
  if cmp -s "$dir/cxs_bank_slots.sv" "$root/rtl/cxs_bank_slots.sv"; then
    echo "mutant $name  not applied, the RTL text has changed"
    exit 1
  fi
  write_list "$root/$dir/cxs_bank_slots.sv" "$dir/slots.f"
  status=0
  sim "$dir/slots.f" tb_slots 1 +seed=1 > "$dir/sim.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$dir/sim.log")" = "SLOTS PASS" ]; then
    echo "mutant $name  PASSED, the checks do not see it"
    exit 1
  fi
  first=$(grep -m 1 '^SLOTS FAIL cycle' "$dir/sim.log") || {
    echo "mutant $name  failed for another reason (exit $status), see $dir/sim.log"
    exit 1
  }
  echo "mutant $name  caught: $first"
}

mkdir -p "$out/mutant_found_any" "$out/mutant_found_bit" "$out/mutant_stack_held"

# found_any held at 1
sed "s/found_any = 1'b0;/found_any = 1'b1;/" rtl/cxs_bank_slots.sv \
  > "$out/mutant_found_any/cxs_bank_slots.sv"
run_mutant found_any

# group_bits[7] seen as set by found_bit only, first_bit keeps the real bits
perl -0pe "s/if \(group_bits\[i\]\) begin\s*found_bit = 1'b1;\s*first_bit = 4'\(i\);\s*end/if (group_bits[i] || i == 7) found_bit = 1'b1;\n      if (group_bits[i]) first_bit = 4'(i);/" \
  rtl/cxs_bank_slots.sv > "$out/mutant_found_bit/cxs_bank_slots.sv"
run_mutant found_bit

# a stack bit that never holds
sed "s/stack\[g\]\[s\] <= (stack\[g\]\[s\] \&\& !clear) || set;/stack[g][s] <= 1'b0;/" rtl/cxs_bank_slots.sv \
  > "$out/mutant_stack_held/cxs_bank_slots.sv"
run_mutant stack_held

echo "slots: 3 seeds passed, 3 mutants caught"
