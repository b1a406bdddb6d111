#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/output
mkdir -p "$out"

python3 -B "$here/output_check.py" generate "$out"

rm -f "$out/output.log"
verilator --binary --timing --assert -Wno-fatal --build-jobs 4 -O1 \
  --top-module tb_output -Mdir "$out/obj" \
  "$here/tb_output.sv" "$root/rtl/sce_output.sv" > "$out/build.log"

"$out/obj/Vtb_output" +vectors="$out/vectors.hex" +log="$out/output.log" +cycles="$(cat "$out/cycles")"

python3 -B "$here/output_check.py" check "$out"
