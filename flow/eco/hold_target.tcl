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
# zero at FF once routed. A scan hop under the flow's target gets a hold
# buffer in front of its end. So does a path that the ECO touches under the
# target and a margin of its own: one whose launch or capture register is
# clocked through a net that the edit built or changed, which includes the
# nets above the new gates, whose load the gates changed. The margin covers
# the layout's own extraction, which reads hold about 0.5 ps above sign-off
# on these paths (run e04). Only those paths change. The fill makes way, and
# the reroute puts it back.
set target [required_env ECO_HOLD_MARGIN]
set touched_target [expr {$target + [required_env ECO_HOLD_TOUCHED_MARGIN]}]
set buffer_cell [required_env ECO_HOLD_BUFFER]
set edited {}
foreach name [read_lines [required_env ECO_EDITED]] {
  dict set edited $name 1
}
set clock_pin_names [required_env ECO_CLOCK_PINS]

# Whether the clock of the cell of an STA pin passes through an edited net,
# from the cell's clock pin up through buffers, inverters and gates.
set clock_verdicts {}
proc clock_edited {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {$cells eq ""} {
    return 0
  }
  set inst [sta::sta_to_db_inst $cells]
  if {$inst eq "NULL"} {
    # a port of the block
    return 0
  }
  foreach name $::clock_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set key [$net getName]
    if {[dict exists $::clock_verdicts $key]} {
      return [dict get $::clock_verdicts $key]
    }
    set verdict 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      if {[dict exists $::edited [$net getName]]} {
        set verdict 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} {
        break
      }
      set driver_inst [$driver getInst]
      set master_name [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master_name]} {
        set input [$driver_inst findITerm A]
      } elseif {[string match ICG* $master_name]} {
        set input [$driver_inst findITerm CLK]
      } else {
        break
      }
      if {$input eq "NULL"} {
        error "eco hold: [$driver_inst getName] ($master_name) on a clock path has no clock input"
      }
      set net [$input getNet]
    }
    dict set ::clock_verdicts $key $verdict
    return $verdict
  }
  return 0
}
set ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $touched_target] {
  set pin [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  set hop [expr {[get_property $pin lib_pin_name] eq "SI" && $slack < $target}]
  if {$hop || [clock_edited $pin] || [clock_edited $start]} {
    dict set ends [get_full_name $pin] [list $pin $slack]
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
