source [file join [file dirname [info script]] load_design.tcl]

load_macro
read_constraints
read_spef [required_files CHECK_SPEF]
check_parasitics

set corner [required_env CHECK_CORNER]
set aperture [required_env IRQ_APERTURE_PS]

# FLOPS
# The interrupt level and the acknowledge each leave a clk register for the
# first flop of a synchronizer on apb_clk.
proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells match $pattern, not one"
  }
  return $cells
}

proc pin_of {cell name} {
  set pin [get_pins -quiet [get_full_name $cell]/$name]
  if {$pin eq ""} {
    error "[get_full_name $cell] has no pin $name"
  }
  return $pin
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

set irq_level [one_cell {u_control.irq_level*}]
set irq_first [one_cell {u_apb_bridge.u_irq_sync.stage_q?0?*}]
set ack_first [one_cell {u_apb_bridge.u_ack_sync.stage_q?0?*}]

# ARRIVALS
# Times count from the clk edge that moves irq_level. The acknowledge moves
# one clk period later, so its change is taken early and the level's late,
# each with its launch clock's latency.
set period [get_property [get_clocks clk] period]
set bound [expr {$period / 2.0}]

set irq_clock [arrival [pin_of $irq_level CLK] arrival_max_rise]
set irq_data [expr {max([arrival [pin_of $irq_first D] arrival_max_rise], [arrival [pin_of $irq_first D] arrival_max_fall])}]
set ack_data [expr {$period + min([arrival [pin_of $ack_first D] arrival_min_rise], [arrival [pin_of $ack_first D] arrival_min_fall])}]
set irq_path [expr {$irq_data - $irq_clock}]

# apb_clk reaches the two first flops at different times. The order holds
# when the level's change meets the setup of its flop at every apb_clk edge
# whose aperture the acknowledge's change can still reach.
set irq_capture [arrival [pin_of $irq_first CLK] arrival_max_rise]
set ack_capture [arrival [pin_of $ack_first CLK] arrival_min_rise]
set margin [expr {$ack_data - $irq_data - ($ack_capture - $irq_capture) - $aperture}]

puts [format "irq order: %s, irq_level to its first flop %.1f ps of %.1f ps (clock at %.1f ps, data at %.1f ps)" \
  $corner $irq_path $bound $irq_clock $irq_data]
puts [format "irq order: %s, acknowledge at its first flop %.1f ps, apb_clk at the flops %.1f and %.1f ps, aperture %s ps" \
  $corner $ack_data $irq_capture $ack_capture $aperture]

set problems {}
if {$irq_path > $bound} {
  lappend problems [format "the level's path takes %.1f ps, above the bound of %.1f ps" $irq_path $bound]
}
if {$margin < 0} {
  lappend problems [format "the acknowledge can cross %.1f ps ahead of the level" [expr {-$margin}]]
}
if {[llength $problems]} {
  puts "irq order: FAILED at $corner, [join $problems {, and }]"
  exit 1
}
puts [format "irq order: passed at %s, the level leads the acknowledge by %.1f ps beyond the aperture" $corner $margin]
