#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/eco_cones
rm -rf "$out" && mkdir -p "$out"
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

python3 -B "$here/make_netlists.py" "$out"
python3 -B "$root/flow/eco/cones.py" "$out/old.v" "$out/new.v" "$out/layout.v" \
  --liberty "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_2*.lib* \
  --patch "$out/patch.tsv" --report "$out/report.txt"
cat "$out/report.txt"

# Random patterns give the rare term's endpoint and its new net their old
# signatures, so only the proof finds that they differ. The endpoint must be
# rebuilt, and the first patch's reuse of the old net refused.
grep -qx 'cones: 0 endpoints changed, 0 added, 0 removed between .*' "$out/report.txt"
grep -qx 'cones: 3 of 4 kept endpoints proved equal to the new netlist' "$out/report.txt"
grep -qx 'cones: patch 1 reuses 1 nets, 1 newly claimed, 1 not proved' "$out/report.txt"
grep -qxF 'not proved	reg:rare_q/D' "$out/report.txt"
grep -qP '^connect\trare_q\tD\t' "$out/patch.tsv"
if grep -qP '^connect\tsame_q\t' "$out/patch.tsv"; then
  echo "eco_cones: same_q was rebuilt, though its function is unchanged"
  exit 1
fi
echo "eco_cones: passed"
