source [file join [file dirname [info script]] scan_stitch.tcl]

# PLACEMENT REGIONS
# The lane and output regions hold their cells through global placement only.
# Legalization would keep every other cell out of them, and the repair, tree
# and hold buffers join no group, so the regions go before those steps.
set block [ord::get_db_block]
set regions 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
puts "placement regions: $regions removed after global placement"
