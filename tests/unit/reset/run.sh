#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/reset
mkdir -p "$out"
cd "$root"

cat > "$out/waive.vlt" <<'VLT'
`verilator_config
lint_off -rule LATCH -file "*tb/cells/*"
VLT

rtl=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

verilator --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --Mdir "$out/obj" --top-module reset_tb \
  "$out/waive.vlt" tb/cells/ICGx1_ASAP7_75t_L.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v \
  tb/macros/fakeregfile_64x64.v $rtl tests/unit/reset/reset_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# From three random start states
for seed in 1 2 3; do
  "$out/obj/Vreset_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run$seed.log" 2>&1 \
    || { grep -v "^-" "$out/run$seed.log" | tail -30; exit 1; }
  grep "RESET UNIT TEST" "$out/run$seed.log"
done
