set block [ord::get_db_block]
set db [ord::get_db]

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

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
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
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[single_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# True where the logic before D holds a register of another clock.
proc is_crossing {inst clock} {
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

# The one scan flop that a flop's QN feeds, through buffers and inverters
# that feed nothing else, or NULL.
proc only_load {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master_name [[$next getMaster] getName]
    if {[string match SDF* $master_name] && [[$load getMTerm] getName] eq "D"} {
      return $next
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return NULL
    }
    set net NULL
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Moves the last unit that does not end on a crossing register to the end.
proc clear_end {order crossings} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $crossings [lindex $order $index end]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan stitch: every flop of a chain is a crossing register"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders units bottom to top (or top to bottom) in bands, alternating in x.
proc serpentine {units places band upward} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $places $unit] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    error "scan stitch: [$inst getName] is a $master_name; every chain shifts on the rising edge"
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$port ni {clk apb_clk}} {
    error "scan stitch: the clock of [$inst getName] does not come from clk or apb_clk"
  }
  [$inst findITerm SI] disconnect
  lappend flops $inst
  dict set domain_of $inst $port
}

# CROSSINGS
# A crossing register has a register of the other clock in the logic before
# its D. One that feeds a single flop and nothing else is a synchronizer
# stage. It and the stages behind it stay in order in one chain, so each
# stage feeds only the next. No chain ends on a crossing register.
set crossings {}
foreach inst $flops {
  if {[is_crossing $inst [dict get $domain_of $inst]]} {
    dict set crossings $inst 1
  }
}

set unit_place {}
set grouped {}
set units {}
set synchronizers 0
foreach inst [dict keys $crossings] {
  set unit [list $inst]
  set next [only_load $inst]
  while {$next ne "NULL" && [dict get $domain_of $next] eq [dict get $domain_of $inst] &&
         $next ni $unit && ![dict exists $grouped $next] && ![dict exists $crossings $next]} {
    lappend unit $next
    set next [only_load $next]
  }
  if {[llength $unit] > 1} {
    foreach stage $unit {
      dict set grouped $stage 1
    }
    lappend units $unit
    incr synchronizers
  }
}
foreach inst $flops {
  if {![dict exists $grouped $inst]} {
    lappend units [list $inst]
  }
}
foreach unit $units {
  dict set unit_place $unit [centre [lindex $unit 0]]
}
puts "scan stitch: [llength $flops] scan flops, [dict size $crossings] crossing registers, $synchronizers synchronizers kept in order"

# CHAINS
# Fifteen chains take the clk flops and one the apb_clk flops, so no chain
# mixes clocks. The clk flops are cut by x into strips of equal count, and
# each chain runs up the west half of its strip and down the east half, in
# bands of four rows, so that it starts and ends near the scan pins on the
# south edge.
set clk_chains 15
set apb_chain 15
set band [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set clk_units {}
set apb_units {}
foreach unit $units {
  if {[dict get $domain_of [lindex $unit 0]] eq "clk"} {
    lappend clk_units $unit
  } else {
    lappend apb_units $unit
  }
}
set clk_count 0
foreach unit $clk_units {
  incr clk_count [llength $unit]
}

set chains {}
set keyed {}
foreach unit $clk_units {
  lappend keyed [list [lindex [dict get $unit_place $unit] 0] $unit]
}
set by_x [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set taken 0
set strip {}
set chain 0
foreach unit $by_x {
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken >= round(($chain + 1) * double($clk_count) / $clk_chains) || $unit eq [lindex $by_x end]} {
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $unit_place $band 1] \
      [serpentine [lrange $strip $half end] $unit_place $band 0]]
    dict set chains $chain [concat {*}[clear_end $order $crossings]]
    set strip {}
    incr chain
  }
}
if {$chain != $clk_chains} {
  error "scan stitch: $clk_count clk flops gave $chain chains, not $clk_chains"
}
dict set chains $apb_chain [concat {*}[clear_end [serpentine $apb_units $unit_place $band 1] $crossings]]

# STITCH
# SDFH has only QN, so every flop of a chain inverts. The report gives each
# chain's order and whether scan_out shows scan_in true or inverted.
set test_mode [[$block findBTerm test_mode] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set last [lindex $members end]

  # The RTL ties scan_out low. The port gets a net of its own, and the tie
  # and buffers that fed it go once nothing else reads them.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set driver [driver_of $old]
    set feed NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|TIELO|TIEHI)} $master_name]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not by a tie"
      }
      if {[string match BUF* $master_name]} {
        set feed [[single_input $inst] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $feed
  }
  set scan_out_net [$block findNet "scan_out\[$chain\]"]
  if {$scan_out_net eq "NULL"} {
    set scan_out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  } else {
    set scan_out_net [odb::dbNet_create $block "scan_out\[$chain\]_gated"]
  }
  $scan_out connect $scan_out_net

  # A buffer stands between the gate and the port, as at every other output.
  set gated_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $scan_out_net
  lassign [centre $last] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  set clock [dict get $domain_of [lindex $members 0]]
  set parity [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report "chain $chain clock $clock length [llength $members] scan_out $parity"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $chain on $clock, [llength $members] flops"
}
close $report

# The new gates take their supplies.
global_connect

source [file join [file dirname [info script]] place_port_buffers.tcl]
