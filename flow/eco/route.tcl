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
# The start's own filler cells go back into the gaps.
set fillers {}
dict for {name place} [read_places [required_env ECO_START_CELLS]] {
  set master [$db findMaster [lindex $place 0]]
  if {$master ne "NULL" && [$master getType] eq "CORE_SPACER"} {
    lappend fillers [$master getName]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement

write_db [required_env ECO_OUTPUT]
