#!/bin/sh
# Builds and runs the reset synchronizer test: run.sh [RTL folder [plusargs, e.g. +release_edges=3]]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
[ $# -gt 0 ] && shift
out=${RESET_SYNC_OUT:-$root/build/h4/reset_sync}
test -f "$rtl/dllc_reset_sync.sv" || { echo "FAIL tb_reset_sync: no $rtl/dllc_reset_sync.sv"; exit 1; }
rm -rf "$out/obj"
mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ps/1ps --top-module tb_reset_sync \
  -Mdir "$out/obj" "$rtl/dllc_reset_sync.sv" "$root/tests/unit/reset_sync/tb_reset_sync.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL tb_reset_sync: build failed"; exit 1; }
"$out/obj/Vtb_reset_sync" +seed=${RESET_SYNC_SEED:-1} "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^PASS tb_reset_sync" "$out/run.log"
