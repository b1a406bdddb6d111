source [file join [file dirname [info script]] common.tcl]

read_db [required_env ECO_START]
set block [ord::get_db_block]
set db [ord::get_db]
write_places [required_env ECO_START_CELLS] [cell_places]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco edit: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no instance $name"
  }
  return $inst
}

# Moves a pin to another net, noting both nets.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

# PATCH
# The patch comes from the comparison of the netlists: nets and cells to
# create, pins to connect, output ports to feed, clocks to join and registers
# to take out.
set scan_enable [[$block findBTerm scan_en] getNet]
set touched {}
set new_cells {}
set new_flops {}
set clocks {}
set removals {}
set ports 0
foreach line [read_lines [required_env ECO_PATCH]] {
  lassign [split $line \t] kind name field third
  switch $kind {
    net {
      if {[$block findNet $name] ne "NULL"} {
        error "eco edit: net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    cell {
      # A new plain flop becomes its scan twin at once, as the floorplan's
      # scan swap makes it, and joins the scan enable.
      set master_name $field
      set twin [regsub {^DFF([HL])QN(x[0-9])} $master_name {SDF\1\2}]
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        error "eco edit: no cell $twin for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {$twin ne $master_name} {
        [$inst findITerm SE] connect $scan_enable
        lappend new_flops $inst
      }
    }
    connect {
      reconnect [[find_inst $name] findITerm $field] [find_net $third]
    }
    port {
      # Each output has a buffer of its own next to its pin, which stays.
      set driver [driver_of [[$block findBTerm $name] getNet]]
      if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm" ||
          ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco edit: output $name has no buffer of its own"
      }
      reconnect [[$driver getInst] findITerm A] [find_net $field]
      incr ports
    }
    clock {
      lappend clocks [list [find_inst $name] $field $third]
    }
    remove {
      lappend removals [find_inst $name]
    }
    default {
      error "eco edit: cannot read the patch line '$line'"
    }
  }
}
puts "eco edit: [llength $new_cells] cells added ([llength $new_flops] scan flops), $ports outputs fed anew"

# REMOVED REGISTERS
# The chain closes over a removed flop: what its scan output fed, directly or
# through the buffers and inverters of the chain, takes its scan input's net.
# The stitch takes a flop's true output from an inverter where the logic has
# one, so the chain passes inverters as well as hold buffers.

# A scan output's gate ends its chain. Repair may have renamed it, so a gate
# that is not a buffer or inverter and reaches a scan_out port counts as one too.
proc reaches_scan_out {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      return 1
    }
  }
  if {$depth >= 8} {
    return 0
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
        && [reaches_scan_out [output_net $inst] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Where a pin leads along the chain: {flop|end, the scan pin reached, whether
# every buffer and inverter on the way feeds the chain alone}, or empty.
proc chain_step {iterm depth} {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
    return [list flop $iterm 1]
  }
  if {[string match scan_out_gate_* [$inst getName]]} {
    return [list end $iterm 1]
  }
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "CORE"
      && ![regexp {^(BUF|HB|INV|SDF|DFF|ICG)} $master_name] && [reaches_scan_out [output_net $inst] 0]} {
    return [list end $iterm 1]
  }
  if {$depth < 8 && [regexp {^(BUF|HB|INV)} $master_name]} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      set loads {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      foreach load $loads {
        set step [chain_step $load [expr {$depth + 1}]]
        if {$step ne ""} {
          lassign $step kind terminal alone
          set alone [expr {$alone && [llength $loads] == 1 && [llength [$net getBTerms]] == 0}]
          return [list $kind $terminal $alone]
        }
      }
    }
  }
  return ""
}

# The pins of a net through which the chain goes on, as {pin kind scan pin
# alone} lists.
proc chain_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set step [chain_step $iterm 0]
      if {$step ne ""} {
        lappend entries [list $iterm {*}$step]
      }
    }
  }
  return $entries
}

# A buffer that also feeds logic stays where it is; the scan pin behind it
# takes the net then.
foreach inst $removals {
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  if {$scan_in ne "NULL" && $scan_out ne "NULL"} {
    foreach entry [chain_entries $scan_out] {
      lassign $entry iterm kind terminal alone
      reconnect [expr {$alone ? $iterm : $terminal}] $scan_in
    }
  }
  lappend touched {*}[signal_nets $inst]
  puts "eco edit: removed register [$inst getName]"
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# Gates whose outputs no longer reach a pin go, and then the gates that fed
# only them. Registers, clock gates and SRAMs stay.
set removed 0
set work [lsort -unique $touched]
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set live 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs [signal_nets $inst]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend touched {*}$inputs
  lappend work {*}$inputs
}
puts "eco edit: $removed dead cells removed"

# FIRST PLACES
# Each new cell starts at the centre of the placed cells it connects to, in
# rounds until no more cells find a place, so that a chain of new gates
# spreads between its ends. A cell that reaches no placed cell starts at the
# centre of its unit's cells. The legalizer then finds each a free site nearby.
proc unit_of {name} {
  set path [split [string map {"\\\[" "[" "\\\]" "]"} $name] .]
  set depth [expr {[string match g_* [lindex $path 0]] ? 2 : 1}]
  return [join [lrange $path 0 $depth-1] .]
}

set placed {}
foreach inst $new_cells {
  dict set placed $inst 0
}
set waiting [llength $new_cells]
while {$waiting > 0} {
  set found 0
  foreach inst $new_cells {
    if {[dict get $placed $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq [$scan_enable getName]} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 40} {
        continue
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([dict exists $placed $neighbour] && ![dict get $placed $neighbour])} {
          continue
        }
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
      incr found
      incr waiting -1
    }
  }
  if {$found == 0} {
    break
  }
}
if {$waiting > 0} {
  set units {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed $inst] && ![is_physical $inst] && [$inst isPlaced]} {
      lassign [centre $inst] x y
      set unit [unit_of [$inst getName]]
      if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] sum_x sum_y count
      } else {
        lassign {0 0 0} sum_x sum_y count
      }
      dict set units $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
  }
  foreach inst $new_cells {
    if {[dict get $placed $inst]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {![dict exists $units $unit]} {
      error "eco edit: [$inst getName] connects to no placed cell, and its unit has none"
    }
    lassign [dict get $units $unit] sum_x sum_y count
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  puts "eco edit: $waiting new cells placed at the centre of their unit"
}

# CLOCKS
# A new flop joins the nearest leaf of its clock's tree that has room. The
# tree's x4 leaf buffers drive up to 13 sinks and the larger ones up to 16,
# so a leaf takes new flops only up to 13 and 18 sinks, to keep the clock
# pins' slew within its limit.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  set room [expr {[string match BUFx4_* [[[$driver getInst] getMaster] getName]] ? 13 : 18}]
  lassign [centre [$driver getInst]] leaf_x leaf_y
  dict set leaves $net [list [clock_root $net] $leaf_x $leaf_y [expr {$room - $sinks}]]
}
# NEW CLOCK GATES
# A new gate's sinks leave the leaves that clocked them. Where they are the
# only sinks of one buffer (an SRAM's clock pin), the gate takes the place of
# that buffer, so the branch keeps its depth, and sits where it stood.
# Registers get new leaves below the gate, a buffer of their old leaves' size
# for each group of up to 16 that lie together, and the gate joins the tree
# one level above their old leaves' parent, so that it takes the place of
# one level of the tree. A buffer left with no sink goes.
set new_gates {}
foreach inst $new_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set new_gates "gate:[$inst getName]" $inst
  }
}
set gate_roots {}
set gate_sinks {}
set leaf_entries {}
foreach entry $clocks {
  lassign $entry inst pin root
  if {[dict exists $new_gates "gate:[$inst getName]"]} {
    dict set gate_roots $inst $root
  } elseif {[dict exists $new_gates $root]} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "eco edit: [$inst getName]/$pin has no clock to take over"
    }
    dict lappend gate_sinks [dict get $new_gates $root] $iterm
  } else {
    lappend leaf_entries $entry
  }
}

proc buffer_input {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"
      || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Sinks split in halves across their longer side until each part has at
# most the given number.
proc clusters {iterms most} {
  if {[llength $iterms] <= $most} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[centre [$iterm getInst]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [clusters $low $most] [clusters $high $most]]
}

proc place_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set branch_buffers 0
set left_nets {}
dict for {gate sinks} $gate_sinks {
  set groups {}
  foreach iterm $sinks {
    dict lappend groups [$iterm getNet] $iterm
  }
  set output [output_net $gate]
  $output setSigType CLOCK
  $gate swapMaster $gate_master
  set macros 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr macros
    }
  }
  set only [lindex [dict keys $groups] 0]
  if {$macros == [llength $sinks] && [dict size $groups] == 1 && [buffer_input $only] ne "NULL"} {
    # SRAM pins: the gate replaces their buffer
    set buffer [[driver_of $only] getInst]
    set tap [buffer_input $only]
    foreach iterm $sinks {
      reconnect $iterm $output
    }
    $gate setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
    $gate setPlacementStatus PLACED
    dict set left_nets $only 1
  } else {
    # Registers: new leaves below the gate, each for up to 16 sinks that lie
    # together
    set parents {}
    foreach old_net [dict keys $groups] {
      set parent [buffer_input $old_net]
      if {$parent eq "NULL"} {
        error "eco edit: [$gate getName] has a sink on an unbuffered clock net"
      }
      dict incr parents $parent
      dict set left_nets $old_net 1
    }
    set master [[[[driver_of [lindex [dict keys $groups] 0]] getInst] getMaster] getName]
    set sum_x 0
    set sum_y 0
    set clusters [clusters $sinks 16]
    foreach group $clusters {
      set name "clkbuf_gate_$branch_buffers"
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set leaf [odb::dbNet_create $block "clknet_gate_$branch_buffers"]
      $leaf setSigType CLOCK
      incr branch_buffers
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $leaf
      set leaf_x 0
      set leaf_y 0
      foreach iterm $group {
        reconnect $iterm $leaf
        lassign [centre [$iterm getInst]] x y
        incr leaf_x $x
        incr leaf_y $y
      }
      set leaf_x [expr {$leaf_x / [llength $group]}]
      set leaf_y [expr {$leaf_y / [llength $group]}]
      place_at $buffer $leaf_x $leaf_y
      lappend new_cells $buffer
      incr sum_x $leaf_x
      incr sum_y $leaf_y
    }
    set count [llength $clusters]
    place_at $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    # The parent of most old leaves, and the net one level above it
    set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
    set tap [buffer_input $parent]
    if {$tap eq "NULL"} {
      set tap $parent
    }
  }
  if {[clock_root $tap] ne [dict get $gate_roots $gate]} {
    error "eco edit: [$gate getName] belongs under [dict get $gate_roots $gate], not [clock_root $tap]"
  }
  reconnect [$gate findITerm CLK] $tap
  puts "eco edit: [$gate getName] on [$tap getName], [llength $sinks] sinks from [dict size $groups] leaves"
}

# Leaf buffers left with no sink
set buffers_removed 0
foreach old_net [dict keys $left_nets] {
  if {[llength [$old_net getITerms]] != 1} {
    continue
  }
  set buffer [[driver_of $old_net] getInst]
  lappend touched [$old_net getName] [[[$buffer findITerm A] getNet] getName]
  puts "eco edit: [$buffer getName] removed, its sinks moved under new gates"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $old_net
  incr buffers_removed
}
puts "eco edit: [dict size $gate_sinks] new gates, $branch_buffers leaf buffers added below them, $buffers_removed clock buffers removed"
set clocks $leaf_entries

foreach entry $clocks {
  lassign $entry inst pin root
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  dict for {net leaf} $leaves {
    lassign $leaf net_root leaf_x leaf_y room
    if {$net_root ne $root || $room <= 0} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco edit: no clock leaf from $root has room for [$inst getName]"
  }
  reconnect [$inst findITerm $pin] $best
  dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] - 1}]]
}

# SCAN CHAINS
# A new flop goes into a chain after the nearest flop of its own clock whose
# chain has room. That flop must not be a crossing register or a synchronizer
# stage, and must not end its chain, so that crossings stay as the flow
# stitched them.
proc clock_domain {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  while {[string match gate:* $root]} {
    set gate [[ord::get_db_block] findInst [string range $root 5 end]]
    set root [clock_root [[$gate findITerm CLK] getNet]]
  }
  return $root
}

proc is_crossing {inst domain} {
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
      if {[clock_domain $source] ne $domain} {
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

# The pin through which the chain goes on after a flop, or NULL where the
# flop ends its chain or is a synchronizer stage.
proc chain_next {inst} {
  set net [[$inst findITerm QN] getNet]
  set entries [chain_entries $net]
  if {[llength $entries] != 1} {
    return NULL
  }
  lassign [lindex $entries 0] iterm kind terminal alone
  set next [$iterm getInst]
  if {$kind ne "flop" || !$alone || ([string match SDF* [[$next getMaster] getName]] && [[$next findITerm D] getNet] eq $net)} {
    return NULL
  }
  return $iterm
}

# The chains as the flow stitched them, less the removed flops, from their
# scan_in ports.
set chain_of {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  dict set lengths $chain 0
  while {$net ne "NULL"} {
    set next {}
    foreach entry [chain_entries $net] {
      lassign $entry iterm kind terminal alone
      if {$kind eq "flop"} {
        lappend next [$terminal getInst]
      }
    }
    if {[llength $next] != 1 || [dict exists $chain_of [lindex $next 0]]} {
      break
    }
    set flop [lindex $next 0]
    dict set chain_of $flop $chain
    dict incr lengths $chain
    set net [[$flop findITerm QN] getNet]
  }
}

# The chains of a clock share its new flops so that their lengths stay
# within one of each other: a chain takes new flops up to the floor of the
# mean length, and only once none has room there, up to one more.
set chain_domain {}
set new_by_domain {}
dict for {flop chain} $chain_of {
  if {![dict exists $chain_domain $chain]} {
    dict set chain_domain $chain [clock_domain $flop]
  }
}
foreach inst $new_flops {
  dict incr new_by_domain [clock_domain $inst]
}
set floor_length {}
dict for {domain count} $new_by_domain {
  set total $count
  set chains 0
  dict for {chain chain_clock} $chain_domain {
    if {$chain_clock eq $domain} {
      incr total [dict get $lengths $chain]
      incr chains
    }
  }
  if {$chains == 0} {
    error "eco edit: no scan chain is on $domain"
  }
  dict set floor_length $domain [expr {$total / $chains}]
}

proc chain_cap {domain} {
  set cap [dict get $::floor_length $domain]
  dict for {chain chain_clock} $::chain_domain {
    if {$chain_clock eq $domain && [dict get $::lengths $chain] < $cap} {
      return $cap
    }
  }
  return [expr {$cap + 1}]
}

set chain_flops [dict keys $chain_of]
set unsuitable {}
foreach inst $new_flops {
  set domain [clock_domain $inst]
  set cap [chain_cap $domain]
  lassign [centre $inst] x y
  set candidates {}
  foreach flop $chain_flops {
    lassign [centre $flop] flop_x flop_y
    lappend candidates [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
  }
  set after NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set flop [lindex $candidate 1]
    if {[dict exists $unsuitable $flop] || [dict get $lengths [dict get $chain_of $flop]] >= $cap} {
      continue
    }
    set next [chain_next $flop]
    if {$next eq "NULL" || [clock_domain $flop] ne $domain || [is_crossing $flop $domain]} {
      dict set unsuitable $flop 1
      continue
    }
    set after $flop
    break
  }
  if {$after eq "NULL"} {
    error "eco edit: no chain takes [$inst getName]"
  }
  reconnect [$inst findITerm SI] [[$after findITerm QN] getNet]
  reconnect $next [[$inst findITerm QN] getNet]
  set chain [dict get $chain_of $after]
  dict set chain_of $inst $chain
  dict incr lengths $chain
  lappend chain_flops $inst
  puts "eco edit: [$inst getName] shifts after [$after getName] on chain $chain"
}
puts "eco edit: chain lengths [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]"

global_connect

# NETS TO REROUTE
# Removed nets stay in the list, so that their old parasitics are not read.
set stale $touched
foreach inst $new_cells {
  lappend stale {*}[signal_nets $inst]
}
write_touched [required_env ECO_TOUCHED] $stale
puts "eco edit: [llength [lsort -unique $stale]] nets to reroute"
write_db [required_env ECO_OUTPUT]
