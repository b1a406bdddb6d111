source [file join [file dirname [info script]] common.tcl]

read_db [required_env ECO_INPUT]
set start [read_places [required_env ECO_START_CELLS]]
set before [cell_places]

# LEGALIZE
# Fill comes out to give the new cells room, and goes back after routing.
remove_fillers
legalize $start
check_placement

set stale [changed_cell_nets $before]
write_touched [required_env ECO_TOUCHED] $stale
puts "eco place: [llength [lsort -unique $stale]] nets of placed cells to reroute"
write_db [required_env ECO_OUTPUT]
