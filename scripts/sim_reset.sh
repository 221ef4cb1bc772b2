#!/usr/bin/env bash
# Four-state reset check of a netlist
# Usage: scripts/sim_reset.sh NETLIST CELL_MODELS OUTPUT_DIR
set -uo pipefail

netlist=$1
cells=$2/zero_delay
out=$3
limit=${SIM_TIMEOUT:-900}

fail() {
  echo "sim_reset: FAIL $*"
  exit 1
}

for tool in iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[[ -s $netlist ]] || fail "no netlist $netlist"
for flavor in R L SL; do
  [[ -s $cells/cells_$flavor.v ]] || fail "no cell models $cells/cells_$flavor.v"
done
mkdir -p "$out"
rm -f "$out/reset.vvp" "$out/reset.log"

tclsh scripts/sim_ports.tcl "$netlist" "$out/ports.v" || fail "no ports from $netlist"
echo "sim_reset: $netlist"
start=$(date +%s)
iverilog -g2012 -o "$out/reset.vvp" -s reset_tb -I tests/netlist \
  "$cells/cells_R.v" "$cells/cells_L.v" "$cells/cells_SL.v" tb/models/*.sv \
  "$netlist" "$out/ports.v" tests/netlist/reset_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "the bench did not build"; }

timeout "$limit" vvp -n "$out/reset.vvp" +seed="${SIM_SEED:-1}" > "$out/reset.log" 2>&1
status=$?
grep "^reset_tb" "$out/reset.log"
echo "sim_reset: $(( $(date +%s) - start )) s"
[[ $status -ne 124 ]] || fail "time-out after $limit s"
[[ $status -eq 0 ]] || fail "vvp exited with $status"
grep -q "^RESET PASS$" "$out/reset.log" || fail "see $out/reset.log"
echo "sim_reset: PASS"
