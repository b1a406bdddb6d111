source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# ROUTES
# Every net that an earlier stage touched loses its wire and is routed again
# in detail. The router keeps the wires of all other nets.
set destroyed [reroute_globally [required_env ECO_TOUCHED_BEFORE]]
puts "eco route: $destroyed stale wires taken off"
set layers [split [required_env ECO_SIGNAL_LAYERS] -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc [required_env ECO_DRC_REPORT]

# FILL
# Each filler of the start goes back to its place where that is still free,
# under its own name, and new fillers close the gaps left beside the new
# cells. So only the fill that the new cells displaced changes.
set rows {}
set row_height 0
set bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] {}
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$bottom eq "" || [$box yMin] < $bottom} {
    set bottom [$box yMin]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $bottom) / $row_height}]
  set last [expr {([$box yMax] - $bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$bottom + $index * $row_height}]
    if {[dict exists $rows $y]} {
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
  }
}
set starts {}
set ends {}
dict for {y intervals} $rows {
  set sorted [lsort -integer -index 0 $intervals]
  dict set starts $y [lmap interval $sorted {lindex $interval 0}]
  dict set ends $y [lmap interval $sorted {lindex $interval 1}]
}

set fillers {}
set restored 0
set displaced 0
dict for {name place} [read_places [required_env ECO_START_CELLS]] {
  lassign $place master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$master getType] ne "CORE_SPACER"} {
    continue
  }
  lappend fillers $master_name
  if {![dict exists $starts $y]} {
    incr displaced
    continue
  }
  set right [expr {$x + [$master getWidth]}]
  set index [lsearch -integer -sorted -bisect [dict get $starts $y] [expr {$right - 1}]]
  if {$index >= 0 && [lindex [dict get $ends $y] $index] > $x} {
    incr displaced
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ [lsort -unique $fillers]
global_connect
check_placement
puts "eco route: $restored fillers of the start kept, $displaced displaced by new cells"

write_db [required_env ECO_OUTPUT]
