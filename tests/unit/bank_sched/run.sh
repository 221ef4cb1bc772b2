#!/bin/sh
# Builds and runs the bank scheduler smoke test, then a mutant with a short t_rcd that must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/bank_sched/unit
mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal -j 4 --top-module tb_bank_sched \
  -Mdir "$out/obj" "$root/rtl/dllc_sched_timer.sv" "$root/rtl/dllc_bank_sched.sv" \
  "$root/tests/unit/bank_sched/tb_bank_sched.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_bank_sched" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^PASS" "$out/run.log" || { echo "smoke test failed"; exit 1; }
"$out/obj/Vtb_bank_sched" +mutant > "$out/mutant.log" 2>&1 || true
if grep -q "^PASS" "$out/mutant.log"; then
  echo "mutant passed, the checker is blind"
  exit 1
fi
echo "mutant caught: $(grep -c '^ERROR' "$out/mutant.log") errors shown, first: $(grep -m1 '^ERROR' "$out/mutant.log")"
