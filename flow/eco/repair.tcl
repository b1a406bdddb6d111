source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

set start [read_places [required_env ECO_START_CELLS]]
set before [cell_places]

# PARASITICS
# The edited nets are timed on their global routes, the rest on the start's
# extracted parasitics.
set destroyed [reroute_globally [required_env ECO_TOUCHED_BEFORE]]
puts "eco repair: $destroyed stale wires taken off"
estimate_parasitics -global_routing
read_spef [required_env ECO_SPEF]
slacks "eco repair" "edited"

# REPAIR
# Only the paths that miss are changed, and no cell of the start is moved for
# shorter wires, so the edit stays local.
repair_design
repair_timing -setup -hold -setup_margin [required_env ECO_SETUP_MARGIN] \
  -hold_margin [required_env ECO_HOLD_MARGIN] -hold_missed_only -skip_cell_moves
legalize $start
check_placement
slacks "eco repair" "repaired"

set stale [changed_cell_nets $before]
write_touched [required_env ECO_TOUCHED] $stale
puts "eco repair: [llength [lsort -unique $stale]] nets of new, resized or moved cells to reroute"
write_db [required_env ECO_OUTPUT]
