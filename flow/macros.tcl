set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {$count ne "any" && [llength $found] != $count} {
    error "macros: expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The SRAM pins sit on M4 tracks only when the macro's y is a multiple of the
# M4 pitch, so y is rounded down to one. A north macro's top edge then lies
# up to 0.048 um below the core's.
proc put_macro {inst x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-40s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# CAPTURE MEMORIES
# SRAM pins lie on the macro's west edge, so R0 faces them west and MY east.
# A macro sits flush with the core edge or 15 um from it, and two macros keep
# 15 um apart or a gap too narrow for a row, so that no row beside one is too
# short for its taps.
# The capture memories stand in the north-west corner, facing the capture
# writer in the channel between them.
set capture_channel 15.0
lassign [macros_of fakeram_256x64 2] capture_west capture_east
lassign [macro_size $capture_west] capture_width capture_height
set capture_y [expr {$core_y1 - $capture_height}]
put_macro $capture_west $core_x0 $capture_y MY
put_macro $capture_east [expr {$core_x0 + $capture_width + $capture_channel}] $capture_y R0

# FFT BANKS
# North-east corner, two columns of two around the butterfly channel. The
# west column faces east and the east column west. The banks of a column
# stand 2.16 um apart, because abutted banks left M4 spacing faults at the
# pins next to their common edge. The gap is too narrow for a row.
set bank_channel 25.0
set bank_gap 2.16
set banks [macros_of fakeram7_256x32 4]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_east_x [expr {$core_x1 - $bank_width}]
set bank_west_x [expr {$bank_east_x - $bank_channel - $bank_width}]
set bank_top_y [expr {$core_y1 - $bank_height}]
set bank_bottom_y [expr {$bank_top_y - $bank_gap - $bank_height}]
put_macro [lindex $banks 0] $bank_west_x $bank_top_y MY
put_macro [lindex $banks 1] $bank_west_x $bank_bottom_y MY
put_macro [lindex $banks 2] $bank_east_x $bank_top_y R0
put_macro [lindex $banks 3] $bank_east_x $bank_bottom_y R0

# STATE MEMORIES
# One lane column each, across the core west of the FFT banks less the 15 um
# that a macro keeps from its neighbour. Each memory stands at the east side
# of its column, facing the lane logic, halfway up below the capture memories.
set states [macros_of fakeregfile_64x64 any]
set lanes [llength $states]
if {$lanes < 1 || $lanes > 3} {
  error "macros: expected 1 to 3 state memories, found $lanes"
}
lassign [macro_size [lindex $states 0]] state_width state_height
set lane_span [expr {$bank_west_x - 15.0 - $core_x0}]
set lane_width [expr {$lane_span / $lanes}]
set state_y [expr {($core_y0 + $capture_y - $state_height) / 2.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_x0 + ($lane + 1) * $lane_width - $state_width}]
  put_macro [lindex $states $lane] $x $state_y R0
}

# The flow's macro placer leaves these alone.
foreach inst [concat [list $capture_west $capture_east] $banks $states] {
  $inst setPlacementStatus FIRM
}

# LANE COLUMNS
# Where the design's settings ask for them, each lane's cells are held to its
# column, from a band along the south edge of the core up to the capture
# memories, so that a lane stands beside its own state memory. The input
# stage is held to that band over its pins, and the output stage under its
# pins on the north edge, where the lane sums meet. Other cells may use
# every area.
if {[info exists ::env(LANE_COLUMNS)] && $::env(LANE_COLUMNS)} {
  # Cell names keep the netlist's escapes, so they are matched by prefix.
  proc hold_cells {name prefix box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "macros: no cell name begins with $prefix for $name"
    }
    puts [format "macros: %d cells of %s held to %.3f %.3f %.3f %.3f" $count $name $x0 $y0 $x1 $y1]
  }

  # The west and east ends of the pins whose names match a pattern
  proc pin_span {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x0 inf
    set x1 -inf
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
        set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
      }
    }
    list $x0 $x1
  }

  set input_depth 10.0
  set lane_y0 [expr {$core_y0 + $input_depth}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x0 [expr {$core_x0 + $lane * $lane_width}]
    hold_cells lane_$lane "g_lane\\\[$lane\\\]." [list $x0 $lane_y0 [expr {$x0 + $lane_width}] $capture_y]
  }

  lassign [pin_span rx_*] input_x0 input_x1
  hold_cells input u_input. [list $input_x0 $core_y0 $input_x1 $lane_y0]

  set output_depth 20.0
  lassign [pin_span cln_*] output_x0 output_x1
  hold_cells output u_output. [list $output_x0 [expr {$core_y1 - $output_depth}] $output_x1 $core_y1]
}
