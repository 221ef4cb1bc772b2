#!/bin/sh
# Builds and runs the tag pipeline smoke test, then two mutants that must fail: one without the
# correction from the pass in P4, one without forwarding from the pending table.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/tag_pipe/unit
mkdir -p "$out"

build() {
  name=$1
  pipe=$2
  pending=$3
  verilator --binary --timing --assert -Wno-fatal -j 4 --top-module tb_tag_pipe -Mdir "$out/$name" \
    "$pipe" "$root/rtl/dllc_miss_track.sv" "$pending" \
    "$root/rtl/dllc_tag_replay.sv" "$root/rtl/dllc_secded32_encode.sv" \
    "$root/rtl/dllc_secded32_syndrome.sv" "$root/rtl/dllc_secded32_correct.sv" \
    "$root/rtl/dllc_sram_256x128.sv" "$root/rtl/dllc_rf_128x64.sv" \
    "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeregfile_128x64.sv" \
    "$root/tests/unit/tag_pipe/tb_tag_pipe.sv" > "$out/$name.build.log" 2>&1 \
    || { cat "$out/$name.build.log"; exit 1; }
}

build good "$root/rtl/dllc_tag_pipe.sv" "$root/rtl/dllc_tag_pending.sv"
"$out/good/Vtb_tag_pipe" > "$out/good.log" 2>&1 || true
cat "$out/good.log"
grep -q "^PASS" "$out/good.log" || { echo "smoke test failed"; exit 1; }

sed 's/assign ahead_state    = same_set_ahead \&\& p4_post_state;/assign ahead_state    = 1'"'"'b0;/' \
  "$root/rtl/dllc_tag_pipe.sv" > "$out/mutant_pipe.sv"
sed 's/state_pick\[m\] = newest(state_seen\[m\], open, slot);/state_pick[m] = '"'"'0;/' \
  "$root/rtl/dllc_tag_pending.sv" > "$out/mutant_pending.sv"
! cmp -s "$out/mutant_pipe.sv" "$root/rtl/dllc_tag_pipe.sv" || { echo "mutant 1 not applied"; exit 1; }
! cmp -s "$out/mutant_pending.sv" "$root/rtl/dllc_tag_pending.sv" || { echo "mutant 2 not applied"; exit 1; }

build no_correction "$out/mutant_pipe.sv" "$root/rtl/dllc_tag_pending.sv"
build no_forward "$root/rtl/dllc_tag_pipe.sv" "$out/mutant_pending.sv"
for name in no_correction no_forward; do
  "$out/$name/Vtb_tag_pipe" > "$out/$name.log" 2>&1 || true
  if grep -q "^PASS" "$out/$name.log"; then
    echo "mutant $name passed, the test is blind"
    exit 1
  fi
  echo "mutant $name caught: $(grep -m1 '^ERROR' "$out/$name.log")"
done
