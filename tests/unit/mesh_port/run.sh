#!/bin/bash
# Build and run the mesh port smoke test; extra arguments go to the simulation (e.g. +mutate)
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/mesh_port/sim
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --top-module tb_mesh_port -Mdir "$build" \
  "$root/tests/unit/mesh_port/tb_mesh_port.sv" \
  "$root/rtl/dllc_mesh_port.sv" "$root/rtl/dllc_mesh_in_fifo.sv" "$root/rtl/dllc_mesh_out_link.sv" \
  "$root/rtl/dllc_rf_64x64.sv" "$root/tb/models/fakeregfile_64x64.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/Vtb_mesh_port" "$@"
