source [file join [file dirname [info script]] load_design.tcl]

# DESIGN FROM THE VIEWS
# The netlist, the mode's SDC and the SPEF of the hand-off views, at one
# corner. The SDC stands alone, so nothing else is read.
load_macro
read_sdc [required_files CHECK_SDC]
read_spef [required_files CHECK_SPEF]
check_parasitics
source [required_files CHECK_TIMING_SETTINGS]

# WORST SLACK
# Every setup or hold check in the design, and those at output ports alone,
# in ps.
proc output_slack {side} {
  set worst ""
  foreach port [all_outputs] {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no output port has a $side slack"
  }
  return $worst
}

set out [open [required_env CHECK_OUT] w]
# The worst slack comes in seconds.
puts $out "setup\t[expr {[sta::worst_slack_cmd max] * 1e12}]"
puts $out "hold\t[expr {[sta::worst_slack_cmd min] * 1e12}]"
puts $out "output_setup\t[output_slack max]"
puts $out "output_hold\t[output_slack min]"
close $out

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts "views timing: measured"
