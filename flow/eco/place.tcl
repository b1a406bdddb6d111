source [file join [file dirname [info script]] common.tcl]

read_db [required_env ECO_INPUT]
set start [read_places [required_env ECO_START_CELLS]]
set before [cell_places]

# PLACE
# Fill comes out to give the new cells room, and goes back after routing. The
# global placer spreads the new cells from their first places among the
# locked cells of the start, which keeps their wires far shorter than
# legalizing the first places alone. The netlist is left as it is.
remove_fillers
with_start_locked $start {
  global_placement -incremental -density [required_env ECO_PLACE_DENSITY] -keep_resize_below_overflow 0
  detailed_placement
}
check_placement

set stale [changed_cell_nets $before]
write_touched [required_env ECO_TOUCHED] $stale
puts "eco place: [llength [lsort -unique $stale]] nets of placed cells to reroute"
write_db [required_env ECO_OUTPUT]
