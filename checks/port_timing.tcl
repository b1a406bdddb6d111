source [file join [file dirname [info script]] load_design.tcl]

set side [required_env CHECK_SIDE]
set top [required_env CHECK_TOP]

# CONSTRAINTS AS WRITTEN
# Commands are read whole, across continued lines, and both sides set their
# own port delays below.
#
# The model side keeps the derates that name no object, because the chip
# applies them to the model too. The model holds its setup and hold with the
# derate and its clock-to-output arcs without it, and such a derate reaches
# only the arcs. Derates on cells inside the block are dropped there.
set channel [open [required_files CHECK_VIEWS_SDC]]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach command [split $text \n] {
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name in {set_input_delay set_output_delay set_driving_cell}} {
    continue
  }
  if {$side eq "model" && $name eq "set_timing_derate"
      && ![regexp {^\s*set_timing_derate(\s+-\w+)*\s+[0-9.]+\s*$} $command]} {
    continue
  }

  # An exception between cells inside the block (the interrupt order) bounds
  # no port path, and the model has no such cells, so it is dropped there.
  if {$side eq "model" && $name in {set_max_delay set_min_delay set_false_path set_multicycle_path}
      && [string match {*get_cells*} $command]} {
    continue
  }
  lappend kept $command
}
set constraints [file join [required_env CHECK_OUT] ${side}.sdc]
set channel [open $constraints w]
puts $channel [join $kept \n]
close $channel

# DESIGN
# The macro side is the routed netlist with its parasitics, and the model
# side is the timing model in a wrapper with the abstract's ports.
if {$side eq "macro"} {
  load_macro
  read_sdc $constraints
  read_spef [required_files CHECK_SPEF]
  check_parasitics
} elseif {$side eq "model"} {
  foreach lef [required_files CHECK_LEF] {
    read_lef $lef
  }
  read_lef [required_files CHECK_ABSTRACT]
  read_liberty [required_files CHECK_MODEL]

  # A wrapper with the abstract's ports holds one instance of the model.
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "the abstract has no macro $top"
  }
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction high low
        dict set buses $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
      } else {
        dict set buses $base [list $direction $bit $bit]
      }
    } else {
      dict set buses $name [list $direction "" ""]
    }
  }
  set declarations {}
  set connections {}
  dict for {name entry} $buses {
    lassign $entry direction high low
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name ($name)"
  }
  set wrapper [file join [required_env CHECK_OUT] model_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module ${top}_model ([join [dict keys $buses] {, }]);"
  puts $channel "[join $declarations ";\n"];"
  puts $channel "  $top u_macro (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_model
  read_sdc $constraints
} else {
  error "CHECK_SIDE is $side, not macro or model"
}

# The model leaves out the clock uncertainty, which the user applies once
# for the whole path, so it is taken out on both sides.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set_propagated_clock [all_clocks]

# MEASUREMENT
# Every figure is taken at the ports with the clocks ideal there, so that the
# two sides compare number by number.
set out [open [file join [required_env CHECK_OUT] ${side}.tsv] w]
set data_inputs [all_inputs -no_clocks]
set constant_ports [required_env CHECK_CONSTANT_PORTS]

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]

  # Setup and hold at each input, from the worst path to a register of this
  # clock. The required setup is the period less the slack, and the hold
  # requirement is the negative hold slack.
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      set path [worst_path -${edge}_from $port -to $clock -path_delay max]
      if {$path ne ""} {
        puts $out "setup_$edge\t[get_name $port]\t$clock_name\t[expr {$period - [get_property $path slack]}]"
      }
      set path [worst_path -${edge}_from $port -to $clock -path_delay min]
      if {$path ne ""} {
        puts $out "hold_$edge\t[get_name $port]\t$clock_name\t[expr {-[get_property $path slack]}]"
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs

  # Clock to output, latest and earliest, from the registers of this clock.
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set path [worst_path -from $clock -${edge}_to $port -path_delay max]
      if {$path ne ""} {
        puts $out "output_late_$edge\t[get_name $port]\t$clock_name\t[expr {$period - [get_property $path slack]}]"
      }
      set path [worst_path -from $clock -${edge}_to $port -path_delay min]
      if {$path ne ""} {
        puts $out "output_early_$edge\t[get_name $port]\t$clock_name\t[get_property $path slack]"
      }
    }
  }
  unset_output_delay -clock $clock [all_outputs]
}

# Paths from an input straight to an output. The ports that every mode holds
# constant start none.
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set starts {}
foreach port $data_inputs {
  if {[get_name $port] ni $constant_ports} {
    lappend starts $port
  }
}
set_input_delay 0 -clock $clock $starts
set_output_delay 0 -clock $clock [all_outputs]
foreach port [all_outputs] {
  set path [worst_path -from $starts -to $port -path_delay max]
  if {$path ne ""} {
    puts $out "through\t[get_name $port]\t[get_name [get_property $path startpoint]]\t[expr {$period - [get_property $path slack]}]"
  }
}
close $out
puts "port timing: $side side measured"
