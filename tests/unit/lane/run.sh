#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/lane
mkdir -p "$out"

python3 -B "$here/lane_check.py" generate "$out"

rm -f "$out/lane.log"
verilator --binary --timing --assert -Wno-fatal --build-jobs 4 -O1 \
  --top-module tb_lane -Mdir "$out/obj" \
  "$here/tb_lane.sv" "$root/rtl/sce_lane.sv" "$root/rtl/sce_sine_table.sv" \
  "$root/rtl/sce_sram_state.sv" "$root/tb/macros/fakeregfile_64x64.v" > "$out/build.log"

"$out/obj/Vtb_lane" +vectors="$out/vectors.hex" +log="$out/lane.log" +cycles="$(cat "$out/cycles")"

python3 -B "$here/lane_check.py" check "$out"
