source [file join [file dirname [info script]] .. .. checks load_design.tcl]

# DESIGN AT ONE CORNER
foreach lef [required_env VIEWS_LEF] {
  read_lef $lef
}
foreach liberty [required_env VIEWS_LIBERTY] {
  read_liberty $liberty
}
read_def [required_env VIEWS_DEF]
read_sdc [required_env VIEWS_SDC]
read_spef [required_env VIEWS_SPEF]
check_parasitics

# MEAN ARRIVAL
# The sinks are the clock pins of the rising-edge registers. SRAMs and clock
# gates are left out, since the tree is balanced at the registers. Each sink
# counts with the middle of its early and late arrival, and the register
# nearest the mean gives the early and late arrival that the budgets use.
set out [open [required_env VIEWS_OUT] w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$name reaches [get_full_name $pin] without an arrival"
    }

    # In shift the clock gates' test enable is held at 1, and OpenROAD's
    # timer then passes no edge to the registers behind them. Sign-off's mean
    # leaves such registers out too.
    if {abs($early) > 1e9 || abs($late) > 1e9} {
      incr unclocked
      continue
    }
    dict set sinks [get_full_name $pin] [list [expr {($early + $late) / 2.0}] $early $late]
  }
  if {![dict size $sinks]} {
    error "$name reaches no register"
  }
  set total 0.0
  dict for {pin times} $sinks {
    set total [expr {$total + [lindex $times 0]}]
  }
  set mean [expr {$total / [dict size $sinks]}]

  set nearest ""
  foreach pin [lsort [dict keys $sinks]] {
    set off [expr {abs([lindex [dict get $sinks $pin] 0] - $mean)}]
    if {$nearest eq "" || $off < $least} {
      set nearest $pin
      set least $off
    }
  }
  lassign [dict get $sinks $nearest] middle early late
  puts $out [list $name [dict create mean $mean pin $nearest early $early late $late sinks [dict size $sinks]]]
  puts "clock arrival: $name mean [format %.3f $mean] ps over [dict size $sinks] registers ($unclocked without an edge), nearest $nearest (early [format %.3f $early], late [format %.3f $late])"
}
close $out
