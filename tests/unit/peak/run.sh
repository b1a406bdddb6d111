#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/peak
mkdir -p "$out"
cd "$root"

python3 tests/unit/peak/peak_vectors.py "$out"

cat > "$out/waive.vlt" <<'VLT'
`verilator_config
lint_off -rule LATCH -file "*tb/cells/*"
VLT

verilator --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique \
  -DBUILD_DIR="\"$out\"" --Mdir "$out/obj" --top-module peak_tb \
  "$out/waive.vlt" tb/cells/ICGx1_ASAP7_75t_L.v rtl/sce_clock_gate.sv rtl/sce_peak.sv \
  tests/unit/peak/peak_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/Vpeak_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1 || { tail -30 "$out/run.log"; exit 1; }
grep -E "FIGURE|UNIT TEST" "$out/run.log"
grep -q "PEAK UNIT TEST PASSED" "$out/run.log"
