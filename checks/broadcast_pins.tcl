source [file join [file dirname [info script]] load_design.tcl]

foreach lef [required_files CHECK_LEF] {
  read_lef $lef
}
read_def [required_files CHECK_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [$die xMin]
set east [$die xMax]
set failures 0

proc report_fault {message} {
  puts "broadcast pins: $message"
  incr ::failures
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc box_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  return "$layer ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

# PAIRS
# bc_in_valid pairs with bc_out_valid, and bc_in_data[i] with bc_out_data[i].
set pairs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regsub {^bc_in_} $name bc_out_ partner]} {
    lappend pairs [list $name $partner]
  }
}
if {[llength $pairs] != 49} {
  report_fault "found [llength $pairs] bc_in_* ports in the layout, not 49"
}

# LAYOUT PINS
# Each pin is one shape on the edge of its side: the same layer, the same
# span across the edge and the same depth into the die on both sides.
proc pin_shape {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

foreach pair $pairs {
  lassign $pair input output
  set input_shapes [pin_shape $block $input]
  set output_shapes [pin_shape $block $output]
  if {[llength $input_shapes] != 1 || [llength $output_shapes] != 1} {
    report_fault "$input has [llength $input_shapes] shapes and $output [llength $output_shapes], not one each"
    continue
  }
  lassign [lindex $input_shapes 0] input_layer input_x0 input_y0 input_x1 input_y1
  lassign [lindex $output_shapes 0] output_layer output_x0 output_y0 output_x1 output_y1
  if {$input_x0 != $west} {
    report_fault "$input does not reach the west edge"
  }
  if {$output_x1 != $east} {
    report_fault "$output does not reach the east edge"
  }
  if {$input_layer ne $output_layer} {
    report_fault "$input is on $input_layer and $output on $output_layer"
  }
  if {$input_y0 != $output_y0 || $input_y1 != $output_y1} {
    report_fault "$input spans [microns $input_y0] to [microns $input_y1] um and $output [microns $output_y0] to [microns $output_y1] um"
  }
  if {$input_x1 - $input_x0 != $output_x1 - $output_x0} {
    report_fault "$input and $output reach different depths into the die"
  }
}

# ABSTRACT
# The LEF abstract holds the same pins in the macro's own coordinates.
read_lef [required_files CHECK_ABSTRACT]
set top [required_env CHECK_TOP]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract has no macro $top"
}
if {[$master getWidth] != $east - $west || [$master getHeight] != [$die yMax] - [$die yMin]} {
  report_fault "the abstract's size differs from the die"
}
proc abstract_shapes {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    return ""
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
foreach pair $pairs {
  foreach name $pair {
    set layout [lindex [pin_shape $block $name] 0]
    set abstract [abstract_shapes $master $name]
    if {[llength $abstract] != 1} {
      report_fault "$name has [llength $abstract] shapes in the abstract, not one"
      continue
    }
    lassign $layout layer x0 y0 x1 y1
    set moved [list $layer [expr {$x0 - $west}] [expr {$y0 - [$die yMin]}] [expr {$x1 - $west}] [expr {$y1 - [$die yMin]}]]
    if {[lindex $abstract 0] ne $moved} {
      report_fault "$name is at [box_text [lindex $abstract 0]] in the abstract and [box_text $moved] in the layout"
    }
  }
}

# SEAM
# Horizontal straps on M6 and M8 that reach the west edge must reach the
# east edge at the same offsets, and the other way round, so that abutted
# instances join.
set seam_layers {M6 M8}
set at_west {}
set at_east {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $seam_layers || [$box getDX] <= [$box getDY]} {
        continue
      }
      set key [list [$net getName] $layer [$box yMin] [$box yMax]]
      if {[$box xMin] == $west} {
        lappend at_west $key
      }
      if {[$box xMax] == $east} {
        lappend at_east $key
      }
    }
  }
}
set at_west [lsort -unique $at_west]
set at_east [lsort -unique $at_east]
foreach layer $seam_layers {
  if {[llength [lsearch -all -index 1 $at_west $layer]] == 0} {
    report_fault "no $layer strap reaches the west edge"
  }
}
foreach key $at_west {
  if {$key ni $at_east} {
    lassign $key net layer y0 y1
    report_fault "$net $layer strap at [microns $y0] to [microns $y1] um meets the west edge only"
  }
}
foreach key $at_east {
  if {$key ni $at_west} {
    lassign $key net layer y0 y1
    report_fault "$net $layer strap at [microns $y0] to [microns $y1] um meets the east edge only"
  }
}

# ANOTHER MACRO
# Where CHECK_OTHER_ABSTRACT names the abstract of another macro that must
# abut this one in a row, south edges aligned, its broadcast pins must have
# this layout's layer and span, and each of its M6 and M8 strap ends must
# meet one of this layout's, and the reverse up to the lower die's height.
set other_text ""
if {[info exists ::env(CHECK_OTHER_ABSTRACT)]} {
  set other_top [required_env CHECK_OTHER_TOP]
  read_lef [required_files CHECK_OTHER_ABSTRACT]
  set other [[ord::get_db] findMaster $other_top]
  if {$other eq "NULL"} {
    error "the other abstract has no macro $other_top"
  }
  foreach pair $pairs {
    foreach name $pair {
      lassign [lindex [pin_shape $block $name] 0] layer x0 y0 x1 y1
      set other_shapes [abstract_shapes $other $name]
      if {[llength $other_shapes] != 1} {
        report_fault "$name has [llength $other_shapes] shapes in $other_top's abstract, not one"
        continue
      }
      lassign [lindex $other_shapes 0] other_layer other_x0 other_y0 other_x1 other_y1
      if {$other_layer ne $layer || $other_y0 != $y0 - [$die yMin] || $other_y1 != $y1 - [$die yMin] ||
          $other_x1 - $other_x0 != $x1 - $x0} {
        report_fault "$name is at [box_text [lindex $other_shapes 0]] in $other_top and [box_text [list $layer $x0 $y0 $x1 $y1]] here"
      }
    }
  }
  set other_width [$other getWidth]
  set other_height [$other getHeight]
  set other_west {}
  set other_east {}
  foreach mterm [$other getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        # The abstract keeps only a stub of each strap where it meets an edge.
        set layer [[$box getTechLayer] getName]
        if {$layer ni $seam_layers} {
          continue
        }
        set key [list [$mterm getName] $layer [$box yMin] [$box yMax]]
        if {[$box xMin] == 0} {
          lappend other_west $key
        }
        if {[$box xMax] == $other_width} {
          lappend other_east $key
        }
      }
    }
  }
  set other_west [lsort -unique $other_west]
  set other_east [lsort -unique $other_east]
  if {[llength $other_west] == 0} {
    report_fault "$other_top's abstract has no M6 or M8 strap end at its west edge"
  }
  set top_y [expr {min($other_height, [$die yMax] - [$die yMin])}]
  foreach {here there side} [list $at_west $other_east "west edge against $other_top's east" \
                                  $at_east $other_west "east edge against $other_top's west"] {
    foreach key $there {
      if {$key ni $here} {
        lassign $key net layer y0 y1
        report_fault "$other_top's $net $layer strap at [microns $y0] to [microns $y1] um meets nothing at the $side"
      }
    }
    foreach key $here {
      lassign $key net layer y0 y1
      if {$y1 <= $top_y && $key ni $there} {
        report_fault "$net $layer strap at [microns $y0] to [microns $y1] um meets nothing at the $side"
      }
    }
  }
  set other_text [format ", and against %s's abstract (%d strap ends at each edge)" $other_top [llength $other_west]]
}

# SUMMARY
set m6 [llength [lsearch -all -index 1 $at_west M6]]
set m8 [llength [lsearch -all -index 1 $at_west M8]]
puts [format "broadcast pins: %s, %d faults in %d pin pairs (layout and abstract) and at the seam (%d M6 and %d M8 straps at the west edge)%s" \
  [expr {$failures == 0 ? "passed" : "FAILED"}] $failures [llength $pairs] $m6 $m8 $other_text]
if {$failures > 0} {
  exit 1
}
