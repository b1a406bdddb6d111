set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin joins the leaf net, below its old clock net, with a register
# nearest to it. A clock net that got no tree takes the pin back as it was.
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root [$block findNet $root_name]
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
  $iterm connect $best
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq $root} {
    puts "cts: $pin_name back on $root_name, which has no register below it"
  } else {
    set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
    puts [format "cts: %s on %s, %.1f um from a register" $pin_name [$best getName] $distance]
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it stands. SDC_FILE is no longer set at this stage, so the
# flow's own copy of them is read.
set ::clock_tree_built 1
source [file join $::env(RESULTS_DIR) 1_2_yosys.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
