# INPUTS
proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# ROUTED DATABASE AND CORNERS
define_corners slow fast
foreach liberty [required_env ECO_SLOW_LIBERTY] {
  read_liberty -corner slow $liberty
}
foreach liberty [required_env ECO_FAST_LIBERTY] {
  read_liberty -corner fast $liberty
}
read_db [required_env ECO_INPUT]

set_dont_use [required_env ECO_DONT_USE]
set_routing_layers -signal [required_env ECO_SIGNAL_LAYERS]
set_routing_layers -clock [required_env ECO_CLOCK_LAYERS]

# CONSTRAINTS
# The flow's constraints leave scan_en and test_mode free, so that shift and
# functional paths are repaired together. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc [required_env ECO_SDC]
set_propagated_clock [all_clocks]
source [required_env ECO_SRAM_MARGIN]

# EXTRACTION
# The kit has one set of extraction rules, so both corners read one file.
set spef [required_env ECO_SPEF]
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [required_env ECO_RCX_RULES]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slacks {label} {
  set setup_slow [worst_slack -max -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  puts [format "eco: %s, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
    $label $setup_slow $hold_fast $hold_slow]
  return [list $setup_slow [expr {min($hold_fast, $hold_slow)}]]
}

extract $spef
lassign [slacks "routed"] setup hold

# REPAIR ROUND
proc repair_routed {output spef} {
  # CHANGED CELLS
  # Every instance and its master are noted, so that the change can be listed.
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # REPAIR
  # Fill comes out so that new and resized cells find room, and the routes of
  # what moved are redone incrementally. Only the paths that miss are changed,
  # with the cells that the flow itself may use.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -hold_missed_only
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split [required_env ECO_SIGNAL_LAYERS] -] 0] \
    -top_routing_layer [lindex [split [required_env ECO_SIGNAL_LAYERS] -] 1]
  filler_placement $fillers
  global_connect

  # WHAT CHANGED
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    if {![dict exists $before $name]} {
      puts "eco: added $name ($master)"
      incr added
    } elseif {[dict get $before $name] ne $master} {
      puts "eco: resized $name ([dict get $before $name] to $master)"
      incr resized
    }
  }
  set removed 0
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master] && ![string match DECAP* $master]} {
      puts "eco: removed $name ($master)"
      incr removed
    }
  }
  puts "eco: $added cells added, $resized resized, $removed removed"

  extract $spef
  lassign [slacks "repaired"] setup hold
  write_db $output
  if {$setup < 0 || $hold < 0} {
    error "eco: paths still miss after repair"
  }
}

# NOTHING TO DO
set output [required_env ECO_OUTPUT]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: no change, every path meets setup and hold with its margins"
  write_db $output
} else {
  repair_routed $output $spef
}
