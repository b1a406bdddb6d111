proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# The port or clock gate behind a clock pin's net, through the tree's buffers
# and inverters, as "port:clk" or "gate:INSTANCE".
proc clock_root {net} {
  set inverted ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return "port:[$driver getName]$inverted"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return "gate:[$inst getName]$inverted"
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {$inverted eq "" ? "~" : ""}]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return undriven
}

# Nets whose wiring the stage made stale, one name a line, for the reroute.
proc write_touched {path nets} {
  set out [open $path w]
  foreach name [lsort -unique $nets] {
    puts $out $name
  }
  close $out
}

proc read_lines {path} {
  set in [open $path]
  set lines [split [string trim [read $in]] \n]
  close $in
  return $lines
}

# Nets of every signal pin of an instance.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Every placed cell of the start is locked while the placers run, so only the
# new and resized cells move. The statuses are given back after them.
proc with_start_locked {start_cells script} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $script
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {start_cells} {
  with_start_locked $start_cells {
    detailed_placement
  }
}

# Instance name -> master and place, as the stage found them.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc read_places {path} {
  set places [dict create]
  foreach line [read_lines $path] {
    dict set places [lindex $line 0] [lrange $line 1 end]
  }
  return $places
}

proc write_places {path places} {
  set out [open $path w]
  dict for {name place} $places {
    puts $out [list $name {*}$place]
  }
  close $out
}

# Nets of the cells that are new, resized or moved against a list of places.
proc changed_cell_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend nets {*}[signal_nets $inst]
    }
  }
  return $nets
}

# Reroutes the nets of the lists globally in an incremental session, after
# their stale wires are taken off.
proc reroute_globally {lists} {
  set block [ord::get_db_block]
  set names {}
  foreach path $lists {
    lappend names {*}[read_lines $path]
  }
  global_route -start_incremental
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  return $destroyed
}
