# A fault of the ECO's sources is a patch against the patched copy in
# build/eco/src, which the fault's build applies there, in the fault's copy
# of the project.

# LOCK GEAR TAKEN OUT
# The loops keep their wide gear as in release 1.0. The pull run holds a spur
# against its uncancelled neighbour, and must see this.
[[fault]]
name = "lock_gear_removed"
build = "patch -p1 --batch --forward -d build/eco/src < eco/faults/lock_gear_removed.patch"
fails = "bench:run/test=pull"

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
