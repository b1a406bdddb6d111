# A fault of ECO 2's sources is a patch against the patched copy in
# build/eco2/src, which the fault's build applies there.

# CAPTURE GATE HELD OPEN
# Function is unchanged, since the SRAM does nothing on an edge with ce_in
# low. The bench's SRAM clock check must see the extra edges.
[[fault]]
name = "capture_gate_open"
build = "patch -p1 --batch --forward -d build/eco2/src < eco2/faults/capture_gate_open.patch"
fails = "bench:run/test=workload"

# OWN CHECKS ON ECO 2'S LAYOUT
# These show that the checks read ECO 2's files and not ECO 1's.
[[fault]]
name = "eco2_slvt_share_over"
build = "python3 tests/faults/more_slvt.py build/eco2/final/hawkhurst_sce.v"
command = "make eco2-vt-share"
says = "vt share: FAILED, SLVT"
needs = ["build/eco2/final/hawkhurst_sce.v"]

# One track up for bc_out_data[5] in ECO 2's abstract.
[[fault]]
name = "eco2_abstract_moved_pin"
build = "sed -i 's/RECT  133.836 35.472 133.92 35.496 ;/RECT  133.836 35.616 133.92 35.640 ;/' build/views_eco2/hawkhurst_sce.lef && grep -q 35.616 build/views_eco2/hawkhurst_sce.lef"
command = "make eco2-abstract"
says = "abstract: FAILED"
needs = ["build/views_eco2/hawkhurst_sce.lef"]
