source [file join [file dirname [info script]] load_design.tcl]

load_layout
read_constraints
read_spef [required_files CHECK_SPEF]
check_parasitics

# SINK TABLE
# Every sink of the clock with its late rising arrival, as the clock-tree
# check measures it, and the centre of its pin.
set clock [required_env CHECK_CLOCK]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open [required_env CHECK_SINKS] w]
puts $table "kind\tpin\tarrival_ps\tx_um\ty_um"
set count 0
foreach sink [clock_sinks $clock] {
  lassign $sink kind pin
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "$clock has no arrival at $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[$iterm getInst] isPlaced]} {
    error "$name belongs to no placed cell"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $table [format "%s\t%s\t%.2f\t%.3f\t%.3f" $kind $name $arrival $x $y]
  incr count
}
close $table

# CLOCK ROOT
set port [$block findBTerm $clock]
if {$port eq "NULL"} {
  error "the layout has no $clock port"
}
set root [$port getBBox]
puts [format "clock sinks: %d %s sinks written to %s, root pin at %.3f %.3f" $count $clock \
  [required_env CHECK_SINKS] [expr {([$root xMin] + [$root xMax]) / 2.0 / $dbu}] \
  [expr {([$root yMin] + [$root yMax]) / 2.0 / $dbu}]]
