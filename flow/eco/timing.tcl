# CORNERS AND CONSTRAINTS
# As the post-route stage times the layout: SS and FF, with the tree built and
# the SRAM inputs' extra hold margin.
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
source [required_env ECO_RC]

set ::clock_tree_built 1
read_sdc [required_env ECO_SDC]
set_propagated_clock [all_clocks]
source [required_env ECO_SRAM_MARGIN]

proc slacks {stage label} {
  set setup_slow [worst_slack -max -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  puts [format "%s: %s, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
    $stage $label $setup_slow $hold_fast $hold_slow]
  return [list $setup_slow [expr {min($hold_fast, $hold_slow)}]]
}
