#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/input
mkdir -p "$out"

python3 -B "$here/input_check.py" generate "$out"

rm -f "$out/input.log"
verilator --binary --timing --assert -Wno-fatal --build-jobs 4 -O1 \
  --top-module tb_input -Mdir "$out/obj" \
  "$here/tb_input.sv" "$root/rtl/sce_input.sv" > "$out/build.log"

"$out/obj/Vtb_input" +vectors="$out/vectors.hex" +log="$out/input.log" +cycles="$(cat "$out/cycles")"

python3 -B "$here/input_check.py" check "$out"
