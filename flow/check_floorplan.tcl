set failures 0
set flow_dir [file dirname [file normalize [info script]]]

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  puts "FAIL $name"
  foreach problem [lrange $problems 0 19] {
    puts "     $problem"
  }
  if {[llength $problems] > 20} {
    puts "     ... and [expr {[llength $problems] - 20}] more"
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Gaps between two boxes along x and y, negative where their spans overlap.
proc gaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($bx0 - $ax1, $ax0 - $bx1)}] [expr {max($by0 - $ay1, $ay0 - $by1)}]
}

# A design's settings file may include the shared config.mk, whose
# settings it overrides.
proc config_value {name} {
  global config_file
  set files [list $config_file]
  set channel [open $config_file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$} $text -> included]} {
    lappend files [file join [file dirname $config_file] $included]
  }
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
      return $value
    }
  }
  error "[file tail $config_file] sets no $name"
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

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# What drives a net, seen through buffers and inverters.
proc source_of {net} {
  set source [driver_of $net]
  while {$source ne "NULL" && [$source getTypeName] eq "dbITerm" && [is_buffer [$source getInst]]} {
    set feed NULL
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
    if {$feed eq "NULL"} {
      return NULL
    }
    set source [driver_of $feed]
  }
  return $source
}

# Ports that a net reaches through buffers and inverters.
proc ports_reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && [output_net [$iterm getInst]] ne "NULL"} {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  return $found
}

proc clock_port_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# True where the logic before a flop's D holds a register of another clock.
proc crosses_into {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 200} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match *DF* [$master getName]]} {
      if {[clock_port_of [[$source findITerm CLK] getNet]] ne $clock} {
        return 1
      }
    } elseif {[$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return 0
}

# The gate between a chain's end and its scan_out port.
proc is_scan_out_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach port [ports_reached [output_net $inst]] {
    if {[string match scan_out* $port]} {
      return 1
    }
  }
  return 0
}

# Scan inputs reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[is_scan_out_gate $inst]} {
        lappend found $iterm
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set status [catch {
  # INPUTS
  # PLACED_DB is the placed database. NETLIST is the synthesized netlist it
  # was made from, by default the flow's copy beside it, and FLOW_CONFIG the
  # flow's settings, by default config.mk beside this script. Any failure or
  # error ends the check with exit status 1.
  if {![info exists ::env(PLACED_DB)]} {
    error "PLACED_DB is not set"
  }
  set netlist_file [file join [file dirname $::env(PLACED_DB)] 1_2_yosys.v]
  if {[info exists ::env(NETLIST)]} {
    set netlist_file $::env(NETLIST)
  }
  set config_file [file join $flow_dir config.mk]
  if {[info exists ::env(FLOW_CONFIG)]} {
    set config_file $::env(FLOW_CONFIG)
  }
  foreach file [list $::env(PLACED_DB) $netlist_file $config_file] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  read_db $::env(PLACED_DB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]

  # OUTLINE
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set problems {}
  if {$die_x0 != 0 || $die_y0 != 0} {
    lappend problems "die starts at $die_x0 $die_y0, not at the origin"
  }
  if {abs($die_height - 1.25 * $die_width) > 0.001} {
    lappend problems "die is $die_width x $die_height um, not 1.25 times as tall as wide"
  }
  verdict "outline: rectangle of height 1.25 x width ($die_width x $die_height um)" $problems

  # STARTING UTILIZATION
  # The synthesized netlist's cells, flops at their scan twin's area, and
  # the macros fill 56% of the core, to within one step of the outline.
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set channel [open $netlist_file]
  set netlist [read $channel]
  close $channel
  set cell_area 0.0
  set cells 0
  foreach {line master_name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $netlist] {
    regsub {^DFF([HL])QN(x[0-9])} $master_name {SDF\1\2} master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set problems {}
  if {$cells == 0} {
    lappend problems "no cell of the netlist is known to the database"
  }
  # A grade that drops into another macro's place has that macro's outline
  # (FIXED_OUTLINE), so its utilization follows from its cells and is only
  # held below the placer's density.
  if {[catch {config_value FIXED_OUTLINE} fixed]} {
    set fixed 0
  }
  if {$fixed} {
    set outline [format "0 0 %.3f %.3f" $die_width $die_height]
    if {$outline ne [config_value DIE_AREA]} {
      lappend problems "die is $outline, not the fixed outline [config_value DIE_AREA]"
    }
    set density [expr {100.0 * [config_value PLACE_DENSITY]}]
    if {$utilization >= $density} {
      lappend problems [format "the netlist's %d cells and macros fill %.2f%% of the fixed core, not below the placement density of %.0f%%" \
        $cells $utilization $density]
    }
  } elseif {$utilization > 56.0 || $utilization <= 55.5} {
    lappend problems [format "the netlist's %d cells and macros fill %.2f%% of the core" $cells $utilization]
  }
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  verdict [format "starting utilization %.2f%% (%.2f%% placed, taps and repairs included)%s" \
    $utilization [expr {100.0 * $placed_area / $core_area}] [expr {$fixed ? ", fixed outline" : ""}]] $problems

  # MACROS
  set expected {fakeram_256x64 {MY R0} fakeram7_256x32 {MY MY R0 R0}}
  set macros {}
  set by_master {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
      dict lappend by_master [[$inst getMaster] getName] [$inst getOrient]
    }
  }
  set problems {}
  dict for {master orientations} $expected {
    set found [expr {[dict exists $by_master $master] ? [lsort [dict get $by_master $master]] : {}}]
    if {$found ne [lsort $orientations]} {
      lappend problems "$master orientations are {$found}, not {$orientations}"
    }
  }
  set states [expr {[dict exists $by_master fakeregfile_64x64] ? [dict get $by_master fakeregfile_64x64] : {}}]
  if {[llength $states] < 1 || [llength $states] > 3 || [lsort -unique $states] ne "R0"} {
    lappend problems "state memories are {$states}, not 1 to 3 in R0"
  }
  verdict "macro count and orientation" $problems

  # A macro lies in the core, flush with each edge or 15 um from it. Two
  # macros abut, leave a gap too narrow for a row inside their halos, or keep
  # 15 um apart. A pin edge (west in R0, east in MY) faces 15 um of free core.
  set halo_x [config_value MACRO_ROWS_HALO_X]
  set halo_y [config_value MACRO_ROWS_HALO_Y]
  set problems {}
  set core [list $core_x0 $core_y0 $core_x1 $core_y1]
  foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend problems "$name lies outside the core"
    }
    foreach edge_gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] \
        [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]] {
      if {$edge_gap >= 0.05 && $edge_gap < 15.0} {
        lappend problems [format "%s is %.3f um from a core edge" $name $edge_gap]
      }
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [gaps $box [box_um [$other getBBox]]] gap_x gap_y
      if {$gap_x < 0 && $gap_y < 0} {
        lappend problems "$name overlaps [$other getName]"
      } elseif {($gap_y < 0 && $gap_x > 2 * $halo_x + 0.27 && $gap_x < 15.0) ||
                ($gap_x < 0 && $gap_y > 2 * $halo_y + 0.27 && $gap_y < 15.0)} {
        lappend problems [format "%s leaves a %.3f um sliver beside %s" $name [expr {max($gap_x, $gap_y)}] [$other getName]]
      }
    }
    switch [$inst getOrient] {
      R0 {set front [list [expr {$x0 - 15.0}] $y0 $x0 $y1]}
      MY {set front [list $x1 $y0 [expr {$x1 + 15.0}] $y1]}
      default {set front {}}
    }
    if {$front ne ""} {
      lassign $front fx0 fy0 fx1 fy1
      if {$fx0 < $core_x0 - 0.001 || $fx1 > $core_x1 + 0.001} {
        lappend problems "$name faces its pins to the core edge"
      }
      foreach other $macros {
        lassign [gaps $front [box_um [$other getBBox]]] gap_x gap_y
        if {$other ne $inst && $gap_x < -0.001 && $gap_y < -0.001} {
          lappend problems "$name faces its pins into [$other getName]"
        }
      }
    }
  }
  verdict "macro edges, channels and pin sides" $problems

  # KEEP-OUTS
  # The keep-out around a macro is the row halo. No row enters it, so no
  # legal place for a cell lies there at any stage of placement.
  set problems {}
  foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set keep_out [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
        [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
      lassign [gaps $row_box $keep_out] gap_x gap_y
      if {$gap_x < 0 && $gap_y < 0} {
        lappend problems "row [$row getName] enters the keep-out of [$inst getName]"
      }
    }
  }
  verdict "keep-outs of ${halo_x} x ${halo_y} um around macros" $problems

  # PINS
  set sides {
    south {clk rst_n rx_* apb_* scan_* test_mode}
    north {cln_* irq}
    west {bc_in_*}
    east {bc_out_*}
  }
  set top_layer [config_value MAX_ROUTING_LAYER]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set problems {}
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    # The supply pins are the M9 straps. The M6 and M8 straps are pins too
    # where they end at the west and east edges, for abutment.
    if {[$bterm getSigType] in {POWER GROUND}} {
      set straps 0
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          set layer [[$shape getTechLayer] getName]
          lassign [box_um $shape] x0 y0 x1 y1
          if {$layer eq "M9"} {
            incr straps
          } elseif {$layer ni {M6 M8} || ($x0 > $die_x0 + 0.001 && $x1 < $die_x1 - 0.001)} {
            lappend problems [format "supply pin %s has a shape on %s at %.3f %.3f" $name $layer $x0 $y0]
          }
        }
      }
      if {$straps == 0} {
        lappend problems "supply pin $name has no M9 strap"
      }
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend problems "$name is not placed as one pin"
      continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [box_um $shape] x0 y0 x1 y1
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend problems "$name is on [$layer getName], above $top_layer"
    }
    set side ""
    if {$y0 <= $die_y0 + 0.001} {set side south}
    if {$y1 >= $die_y1 - 0.001} {set side north}
    if {$x0 <= $die_x0 + 0.001} {set side west}
    if {$x1 >= $die_x1 - 0.001} {set side east}
    set wanted ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    if {$wanted eq "" || $side ne $wanted} {
      lappend problems "$name is on the '$side' edge, not the '$wanted' one"
    }
    dict set pins $name [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$layer getName] \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  if {[dict exists $pins clk]} {
    set clk_x [lindex [dict get $pins clk] 1]
    if {abs($clk_x - $die_width / 2) > 0.5} {
      lappend problems "clk is at x = $clk_x um, not at the south edge's centre"
    }
  }
  verdict "pin sides and layers" $problems

  # The broadcast pins mirror each other and lie in one band clear of the macros.
  set problems {}
  set band {}
  set band_low 0
  set band_high 0
  foreach name [dict keys $pins bc_in_*] {
    set twin [string map {bc_in_ bc_out_} $name]
    if {![dict exists $pins $twin]} {
      lappend problems "$twin is missing"
      continue
    }
    lassign [dict get $pins $name] side x y layer width height
    lassign [dict get $pins $twin] twin_side twin_x twin_y twin_layer twin_width twin_height
    if {abs($y - $twin_y) > 0.0005 || $layer ne $twin_layer || abs($width - $twin_width) > 0.0005 || abs($height - $twin_height) > 0.0005} {
      lappend problems "$name ($layer at $y um) and $twin ($twin_layer at $twin_y um) differ"
    }
    if {$layer ne "M4"} {
      lappend problems "$name is on $layer, not M4"
    }
    lappend band $y
  }
  if {[llength $band] != 49} {
    lappend problems "[llength $band] broadcast pin pairs, not 49"
  }
  if {[llength $band] > 0} {
    set band_low [tcl::mathfunc::min {*}$band]
    set band_high [tcl::mathfunc::max {*}$band]
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set near_edge [expr {$x0 - $core_x0 < 15.0 || $core_x1 - $x1 < 15.0}]
      if {$near_edge && $y0 - $halo_y < $band_high && $y1 + $halo_y > $band_low} {
        lappend problems [format "%s stands in front of the broadcast band %.2f to %.2f um" [$inst getName] $band_low $band_high]
      }
    }
  }
  verdict [format "broadcast pins mirrored on M4 (band %.2f to %.2f um)" $band_low $band_high] $problems

  # POWER STRAPS AT THE EDGES
  # Horizontal straps meet the west and east edges at the same offsets, and
  # every M6 strap runs edge to edge, so none ends in the broadcast band.
  set problems {}
  set edges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        lappend problems "signal net [$net getName] has special wires"
      }
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M6 M8}} {
          continue
        }
        lassign [box_um $shape] x0 y0 x1 y1
        if {$x1 - $x0 < $y1 - $y0} {
          continue
        }
        if {$layer eq "M6" && ($x0 > $die_x0 + 0.001 || $x1 < $die_x1 - 0.001)} {
          lappend problems [format "M6 strap of %s at %.3f um does not run edge to edge" [$net getName] $y0]
        }
        if {$x0 <= $die_x0 + 0.001} {
          dict lappend edges "$layer west" [list [$net getName] $y0 $y1]
        }
        if {$x1 >= $die_x1 - 0.001} {
          dict lappend edges "$layer east" [list [$net getName] $y0 $y1]
        }
      }
    }
  }
  foreach layer {M6 M8} {
    set west [expr {[dict exists $edges "$layer west"] ? [lsort [dict get $edges "$layer west"]] : {}}]
    set east [expr {[dict exists $edges "$layer east"] ? [lsort [dict get $edges "$layer east"]] : {}}]
    if {[llength $west] == 0} {
      lappend problems "no $layer strap reaches the west edge"
    }
    if {$west ne $east} {
      lappend problems "$layer straps meet the west and east edges at different offsets"
    }
  }
  verdict "supply pins on M9, M6 and M8 straps alike at both edges" $problems

  # SUPPLY CONNECTIONS
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  verdict "every supply pin on VDD or VSS" $problems

  # ROUTING LAYERS
  set problems {}
  set limits_file [file join $flow_dir .. signoff [config_value DESIGN_NAME].limits.toml]
  set channel [open $limits_file]
  set limits [read $channel]
  close $channel
  if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer]} {
    lappend problems "the limits give no top_layer"
  } elseif {$limit_layer ne $top_layer} {
    lappend problems "MAX_ROUTING_LAYER is $top_layer, the limits' top layer $limit_layer"
  }
  # A placed database has no wires. In a routed one, such as the ECO's, each
  # wire is walked for the layers of its segments and vias.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  verdict "signal routing on M1 to $top_layer" $problems

  # SCAN CHAINS
  set scan_flops {}
  set problems {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      dict set scan_flops $inst [clock_port_of [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^DFF[HL]Q} $master_name]} {
      lappend problems "[$inst getName] is a plain $master_name"
    }
  }
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? "apb_clk" : "clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last NULL
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain forks or stops after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[is_scan_out_gate $inst]} {
        set gate $inst
        break
      }
      if {[dict exists $on_chain $inst]} {
        lappend problems "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain $inst $chain
      if {[dict get $scan_flops $inst] ne $clock} {
        lappend problems "chain $chain holds [$inst getName] on [dict get $scan_flops $inst]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    dict set lengths $chain $length
    if {![info exists gate]} {
      continue
    }
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        set source [source_of [$iterm getNet]]
        if {$source ne "NULL" && [$source getTypeName] eq "dbBTerm"} {
          lappend inputs [$source getName]
        }
      }
    }
    if {"test_mode" ni $inputs || "scan_out\[$chain\]" ni [ports_reached [output_net $gate]]} {
      lappend problems "scan_out\[$chain\] is not the chain end gated by test_mode"
    }
    # No chain ends on a register that has one of the other clock before it.
    if {$last ne "NULL" && [crosses_into $last $clock]} {
      lappend problems "chain $chain ends on crossing register [$last getName]"
    }
    unset gate
  }
  dict for {inst clock} $scan_flops {
    if {![dict exists $on_chain $inst]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
  set clk_lengths {}
  for {set chain 0} {$chain < 15} {incr chain} {
    if {[dict exists $lengths $chain]} {
      lappend clk_lengths [dict get $lengths $chain]
    }
  }
  if {[llength $clk_lengths] == 15 && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} {
    lappend problems "clk chain lengths range from [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths]"
  }
  set summary [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]
  verdict "16 scan chains, 15 on clk balanced and 1 on apb_clk (lengths $summary)" $problems
} message]

if {$status} {
  puts "FAIL the check could not run: $message"
  exit 1
}
if {$failures > 0} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
exit 0
