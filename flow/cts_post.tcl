set block [ord::get_db_block]

# The leaf net below ROOT_NAME with the register nearest to a pin, and that
# register's distance, or the root itself where no register lies below it.
proc nearest_leaf {root_name pin_x pin_y} {
  set root [[ord::get_db_block] findNet $root_name]
  set best $root
  set best_distance inf
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match *DF* $master_name]} {
        lassign [$load getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  list $best $best_distance
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin joins the leaf net, below its old clock net, with a register
# nearest to it. A clock net that got no tree takes the pin back as it was.
set sram_buffers 0
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root [$block findNet $root_name]
  lassign [nearest_leaf $root_name $pin_x $pin_y] best best_distance
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq $root} {
    $iterm connect $best
    puts "cts: $pin_name back on $root_name, which has no register below it"
    continue
  }

  # An SRAM clock pin loads 25 fF, so it gets a leaf buffer of its own, fed
  # from the same net as the leaf it joins and placed at the pin. Hung on the
  # register leaf itself it broke the 60 ps clock slew at TT. The buffer is
  # a BUFx12 whatever the leaf's size: on the leaf's BUFx4 the lane SRAMs'
  # two pins came 40 ps after the latest register and set the tree's skew.
  set sram [$iterm getInst]
  set key [$sram getName]
  if {![info exists sram_leaf($key)]} {
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_buffers"]
    set leaf [odb::dbNet_create $block "sram_clock_leaf_$sram_buffers"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set sram_leaf($key) $leaf
    incr sram_buffers
  }
  $iterm connect $sram_leaf($key)
  set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  puts [format "cts: %s on its own leaf beside %s, %.1f um from a register" $pin_name [$best getName] $distance]
}

# SRAM CLOCK GATES ON THE REGISTER TREE
# A gated SRAM gets the leaf of its own that an ungated one gets above, and
# its gates sit between that leaf and the pins, so that the feed net carries
# a buffer's input as in the release and not the gate's 6.8 fF clock pin,
# which the tree did not see. Each gate is sized up to drive the 25 fF pin
# within the clock slew limit.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach entry $::sram_clock_gates {
  lassign $entry gate_clock root_name iterm
  set gate [$gate_clock getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $root_name $pin_x $pin_y] best best_distance
  if {$best eq [$block findNet $root_name]} {
    $gate_clock connect $best
    puts "cts: [$gate getName] back on $root_name, which has no register below it"
    continue
  }
  set sram [$iterm getInst]
  set key [$sram getName]
  if {![info exists sram_leaf($key)]} {
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_buffers"]
    set leaf [odb::dbNet_create $block "sram_clock_leaf_$sram_buffers"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set sram_leaf($key) $leaf
    incr sram_buffers
  }
  $gate_clock connect $sram_leaf($key)
  $gate swapMaster $sram_gate_master
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  puts [format "cts: %s at its SRAM pin on the leaf of %s, beside %s, %.1f um from a register" \
    [$gate getName] $key [$best getName] $distance]
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it stands. SDC_FILE is no longer set at this stage, so the
# flow's own copy of them is read.
set ::clock_tree_built 1
source [file join $::env(RESULTS_DIR) 1_2_yosys.sdc]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] cts_sram_margin.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# The SRAM hold margin is a repair target, not a constraint, so it is taken
# off before the stage writes its constraints.
unset_clock_uncertainty -hold $sram_clock_pins
