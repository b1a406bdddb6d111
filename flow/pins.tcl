set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc expand_ports {word} {
  if {![regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> name first last]} {
    return [list $word]
  }
  set step [expr {$first <= $last ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc edge_position {value edge_length} {
  if {[regexp {^([0-9.]+)%$} $value -> percent]} {
    return [expr {$percent / 100.0 * $edge_length}]
  }
  return [expr {double($value)}]
}

# READ THE PIN ORDER FILE
# Pins are spread evenly over each span of the file and put on the nearest
# track of the layer.
set order_file [file join [file dirname [info script]] pins.cfg]
set channel [open $order_file]
set placed {}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports {}
  foreach word [lrange $line 4 end] {
    lappend ports {*}[expand_ports $word]
  }
  lassign $line edge layer_name from to
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {south north}} {
    set edge_length $die_width
    lassign [$grid getGridPatternX 0] track_origin track_count track_step
  } else {
    set edge_length $die_height
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
  }
  set from [edge_position $from $edge_length]
  set to [edge_position $to $edge_length]

  # PLACE EACH PORT OF THE SPAN
  set count [llength $ports]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: $order_file names $port, which the design does not have"
    }
    if {[dict exists $placed $port]} {
      error "pins: $port is named twice in $order_file"
    }
    if {$count == 1} {
      set along $from
    } else {
      set along [expr {$from + ($to - $from) * $index / ($count - 1.0)}]
    }
    set track [expr {round(($along * $dbu - $track_origin) / double($track_step))}]
    if {$track < 0 || $track >= $track_count} {
      error "pins: $port at $along um lies off the $layer_name tracks"
    }
    set along [expr {double($track_origin + $track * $track_step) / $dbu}]
    foreach {other position} $placed {
      if {[lrange $position 0 1] eq [list $edge $along]} {
        error "pins: $port and $other fall on one track of the $edge edge"
      }
    }
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $die_height]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
      default {error "pins: unknown edge $edge in $order_file"}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    dict set placed $port [list $edge $along $layer_name]
    incr index
  }
}
close $channel

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] is missing from $order_file"
  }
}
puts "pins: [dict size $placed] ports placed from $order_file"
