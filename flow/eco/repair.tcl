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
# The start's cells are held at first, so that the new cells and buffers take
# the repair. A second pass may then size cells of the start too, but only
# where a path still misses, so few of them change.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -hold -setup_margin [required_env ECO_SETUP_MARGIN] \
  -hold_margin [required_env ECO_HOLD_MARGIN] {*}[required_env ECO_REPAIR_OPTIONS]
foreach inst $held {
  $inst setDoNotTouch 0
}
slacks "eco repair" "new cells repaired"
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 {*}[required_env ECO_REPAIR_OPTIONS]
legalize $start
check_placement
slacks "eco repair" "repaired"

set stale [changed_cell_nets $before]
write_touched [required_env ECO_TOUCHED] $stale
puts "eco repair: [llength [lsort -unique $stale]] nets of new, resized or moved cells to reroute"
write_db [required_env ECO_OUTPUT]
