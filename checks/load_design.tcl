# INPUTS
# Every input comes from the environment, and a missing one stops the session.
proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_files {name} {
  set files [required_env $name]
  foreach file $files {
    if {![file readable $file]} {
      error "$name names $file, which cannot be read"
    }
  }
  return $files
}

# ROUTED MACRO
proc load_macro {} {
  foreach lef [required_files CHECK_LEF] {
    read_lef $lef
  }
  foreach liberty [required_files CHECK_LIBERTY] {
    read_liberty $liberty
  }
  read_verilog [required_files CHECK_NETLIST]
  link_design [required_env CHECK_TOP]
}

# PLACED MACRO
# The final DEF holds the same netlist as the routed Verilog, with every
# cell's place.
proc load_layout {} {
  foreach lef [required_files CHECK_LEF] {
    read_lef $lef
  }
  foreach liberty [required_files CHECK_LIBERTY] {
    read_liberty $liberty
  }
  read_def [required_files CHECK_DEF]
}

proc read_constraints {} {
  set ::clock_tree_built 1
  foreach sdc [required_files CHECK_SDC] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# Every net with a load must have taken its parasitics from a file. Only
# drivers of unloaded nets (unused SRAM outputs, unread input ports) may go
# without.
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "the parasitic annotation report could not be read"
  }
  set missing 0
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "the parasitic annotation report names $name, which cannot be found"
    }
    # OpenROAD's timer finds no net of a port object, so a port's net is
    # found by its name.
    if {[get_pins -quiet $name] eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      if {$missing < 10} {
        puts "parasitics: none for the net of $name"
      }
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing loaded nets have no parasitics"
  }
}

# CLOCK SINKS
# The tree is followed from the clock port through buffers, inverters and
# clock gates. A gate's clock pin is a sink of its own, and the gate's
# output is followed to the registers behind it.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $master is_clock_gate]} {
        lappend sinks [list gate $pin]
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $master is_macro] || [get_property $master is_memory]} {
        lappend sinks [list sram $pin]
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks [list register $pin]
      } else {
        lappend sinks [list other $pin]
      }
    }
  }
  return $sinks
}
