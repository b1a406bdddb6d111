source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

set start [read_places [required_env ECO_START_CELLS]]
set before [cell_places]
set block [ord::get_db_block]

# PARASITICS
# As in the repair: edited nets on their global routes, the rest on the
# start's extracted parasitics.
set destroyed [reroute_globally [required_env ECO_TOUCHED_BEFORE]]
puts "eco hops: $destroyed stale wires taken off"
estimate_parasitics -global_routing
read_spef [required_env ECO_SPEF]
slacks "eco hops" "repaired"

# SCAN HOPS UNDER THE HOLD TARGET
# The repair's second pass keeps no hold margin, so a scan hop can end just
# above zero at FF. Each scan input under the flow's hold target gets a hold
# buffer of its own in front of the pin, which touches nothing but the hop.
set target [required_env ECO_HOLD_MARGIN]
set buffer_cell [required_env ECO_HOLD_BUFFER]
set hops {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $target] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    dict set hops [get_full_name $pin] [list $pin [get_property $path_end slack]]
  }
}
set count 0
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $hops {
  lassign $entry pin slack
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [centre $inst] x y
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_hop_$count -net_name hold_hop_net_$count
  puts [format "eco hops: %s at %.1f ps, a %s in front of it" $name $slack $buffer_cell]
  incr count
}
legalize $start
check_placement
slacks "eco hops" "$count hops buffered"
dict for {name entry} $hops {
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -to [lindex $entry 0]] 0]
  puts [format "eco hops: %s now %.1f ps" $name [get_property $path_end slack]]
}

set stale [changed_cell_nets $before]
write_touched [required_env ECO_TOUCHED] $stale
puts "eco hops: [llength [lsort -unique $stale]] nets of new or moved cells to reroute"
write_db [required_env ECO_OUTPUT]
