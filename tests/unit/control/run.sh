#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/control
mkdir -p "$out"
cd "$root"

python3 tests/unit/control/control_vectors.py "$out"

cat > "$out/waive.vlt" <<'VLT'
`verilator_config
lint_off -rule LATCH -file "*tb/cells/*"
VLT

verilator --binary --timing -j 4 -Wno-fatal --assert \
  -DBUILD_DIR="\"$out\"" --Mdir "$out/obj" --top-module control_tb \
  "$out/waive.vlt" tb/cells/ICGx1_ASAP7_75t_L.v rtl/sce_clock_gate.sv rtl/sce_control.sv \
  tests/unit/control/control_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/Vcontrol_tb" > "$out/run.log" 2>&1 || { tail -30 "$out/run.log"; exit 1; }
tail -1 "$out/run.log"
grep -q "CONTROL UNIT TEST PASSED" "$out/run.log"
