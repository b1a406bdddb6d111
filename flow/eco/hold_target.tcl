source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

set start [read_places [required_env ECO_START_CELLS]]
set before [cell_places]
set block [ord::get_db_block]

# PARASITICS
# The routed layout's own extraction.
read_spef [required_env ECO_SPEF]
slacks "eco hold" "routed"

# PATHS UNDER THE HOLD TARGET
# The repair's second pass keeps no hold margin, so a path can end just above
# zero at FF once routed. A path under the flow's target gets a hold buffer in
# front of its end where it is a scan hop, or where its launch or capture
# register is on a clock net that the ECO's edit built; only that path
# changes. The fill makes way, and the reroute puts it back.
set target [required_env ECO_HOLD_MARGIN]
set buffer_cell [required_env ECO_HOLD_BUFFER]
set edited {}
foreach name [read_lines [required_env ECO_EDITED]] {
  dict set edited $name 1
}
proc clock_edited {pin} {
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  foreach clock_pin $clock_pins {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net ne "" && [dict exists $::edited [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}
set ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $target] {
  set pin [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  if {[get_property $pin lib_pin_name] eq "SI" || [clock_edited $pin] || [clock_edited $start]} {
    dict set ends [get_full_name $pin] [list $pin [get_property $path_end slack]]
  }
}
remove_fillers
set count 0
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $ends {
  lassign $entry pin slack
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [centre $inst] x y
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_target_$count -net_name hold_target_net_$count
  puts [format "eco hold: %s at %.1f ps, a %s in front of it" $name $slack $buffer_cell]
  incr count
}
legalize $start
check_placement
slacks "eco hold" "$count ends buffered"
dict for {name entry} $ends {
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -to [lindex $entry 0]] 0]
  puts [format "eco hold: %s now %.1f ps" $name [get_property $path_end slack]]
}

set stale [changed_cell_nets $before]
write_touched [required_env ECO_TOUCHED] $stale
puts "eco hold: [llength [lsort -unique $stale]] nets of new or moved cells to reroute"
write_db [required_env ECO_OUTPUT]
