#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/bridge
mkdir -p "$out"
cd "$root"

cat > "$out/waive.vlt" <<'VLT'
`verilator_config
lint_off -rule LATCH -file "*tb/cells/*"
VLT

verilator --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --Mdir "$out/obj" --top-module bridge_tb \
  "$out/waive.vlt" tb/cells/ICGx1_ASAP7_75t_L.v rtl/sce_clock_gate.sv rtl/sce_sync.sv \
  rtl/sce_reset_sync.sv rtl/sce_apb_bridge.sv rtl/sce_control.sv tests/unit/bridge/bridge_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Two phases of apb_clk against clk at 943 ps, and clk at 10 ns as in scan shift, each from a
# random start state
for run in "1 0.943 3.1" "2 0.943 7.77" "3 10.0 4.4 +slow_clk"; do
  set -- $run
  python3 tests/unit/bridge/bridge_vectors.py "$out/seed$1" "$1"
  "$out/obj/Vbridge_tb" +verilator+rand+reset+2 +verilator+seed+"$1" +vectors="$out/seed$1" \
    +clk_period="$2" +apb_period=10.0 +apb_phase="$3" $4 > "$out/seed$1/run.log" 2>&1 \
    || { grep -v "^-" "$out/seed$1/run.log" | tail -30; exit 1; }
  grep -v "^-" "$out/seed$1/run.log"
  grep -q "BRIDGE UNIT TEST PASSED" "$out/seed$1/run.log"
done
