#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/views_timing
rm -rf "$out" && mkdir -p "$out"

python3 -B "$here/views_cases.py" "$root/checks/views_timing.py" "$out"
echo "views_timing: passed"
