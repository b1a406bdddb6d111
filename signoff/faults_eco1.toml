# A fault of the ECO's sources is a patch against the patched copy in
# build/eco/src, which the fault's build applies there, in the fault's copy
# of the project.

# LOOP FIX TAKEN OUT
# The bench's new runs must see the loop as it was in release 1.0. The patch
# follows the present patch of the loop, and fails names the new run once
# the bench has it.
[[fault]]
name = "loop_fix_removed"
build = "patch -p1 --batch --forward -d build/eco/src < eco/faults/loop_fix_removed.patch"
fails = "bench"

# OWN CHECKS ON THE ECO'S LAYOUT
# These show that the checks read the ECO's files and not the release's.
[[fault]]
name = "eco_slvt_share_over"
build = "python3 tests/faults/more_slvt.py build/eco/final/hawkhurst_sce.v"
command = "make eco-vt-share"
says = "vt share: FAILED, SLVT"
needs = ["build/eco/final/hawkhurst_sce.v"]

# One track up for bc_out_data[5] in the ECO's abstract.
[[fault]]
name = "eco_abstract_moved_pin"
build = "sed -i 's/RECT  133.836 35.472 133.92 35.496 ;/RECT  133.836 35.616 133.92 35.640 ;/' build/views_eco1/hawkhurst_sce.lef && grep -q 35.616 build/views_eco1/hawkhurst_sce.lef"
command = "make eco-abstract"
says = "abstract: FAILED"
needs = ["build/views_eco1/hawkhurst_sce.lef"]
