source [file join [file dirname [info script]] load_design.tcl]

load_macro
read_constraints
read_spef [required_files CHECK_SPEF]
check_parasitics

# ARRIVALS
# Late arrivals of the rising edge with the mode's derates, which include the
# port's driving cell (about 13 ps at SS). A clock gate's own pin sits above
# the registers it feeds, so it counts for insertion delay but not for skew.
proc measure {port} {
  set range [dict create]
  foreach sink [clock_sinks $port] {
    lassign $sink kind pin
    if {$kind eq "other"} {
      puts "clock tree: $port reaches [get_full_name $pin], which is no clock pin"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "$port has no arrival at [get_full_name $pin]"
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $::worst_slew} {
      set ::worst_slew $slew
      set ::worst_slew_pin [get_full_name $pin]
    }
    if {![dict exists $range $kind]} {
      dict set range $kind [list 0 inf "" -inf ""]
    }
    lassign [dict get $range $kind] count earliest earliest_pin latest latest_pin
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    dict set range $kind [list [incr count] $earliest $earliest_pin $latest $latest_pin]
  }
  if {![dict exists $range register]} {
    error "$port reaches no register"
  }
  set insertion -inf
  set skew_low inf
  set skew_high -inf
  set counts {}
  dict for {kind figures} $range {
    lassign $figures count earliest earliest_pin latest latest_pin
    puts [format "clock tree: %s, %d %s pins from %.1f ps (%s) to %.1f ps (%s)" \
      $port $count $kind $earliest $earliest_pin $latest $latest_pin]
    lappend counts "$count $kind"
    set insertion [expr {max($insertion, $latest)}]
    if {$kind ne "gate"} {
      set skew_low [expr {min($skew_low, $earliest)}]
      set skew_high [expr {max($skew_high, $latest)}]
    }
  }
  return [list $insertion [expr {$skew_high - $skew_low}] [join $counts {, }]]
}

# OUTPUT REGISTERS
# The registers that launch cln_* and bc_out_* spend their insertion delay
# from the output budgets, so their range is reported by port group.
foreach group {cln_* bc_out_*} {
  set earliest inf
  set latest -inf
  set registers 0
  foreach pin [get_fanin -to [get_ports $group] -startpoints_only] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "no arrival at [get_full_name $pin]"
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr registers
  }
  if {$registers == 0} {
    error "no clocked register drives $group"
  }
  puts [format "clock tree: %s launched by %d registers, insertion %.1f to %.1f ps" $group $registers $earliest $latest]
}

# REPORT
set insertion_limit [required_env CLOCK_INSERTION_LIMIT_PS]
set ::worst_slew -inf
set ::worst_slew_pin ""
set skew_limit [required_env CLOCK_SKEW_LIMIT_PS]

lassign [measure apb_clk] apb_insertion apb_skew
lassign [measure clk] insertion skew counts

set passed [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
puts [format "clock tree: worst rising slew at a clock pin %.1f ps (%s), reported only" $::worst_slew $::worst_slew_pin]
puts [format "clock tree: %s, clk insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %s pins; apb_clk insertion %.1f ps, skew %.1f ps (reported only)" \
  [expr {$passed ? "passed" : "FAILED"}] $insertion $insertion_limit $skew $skew_limit $counts $apb_insertion $apb_skew]
if {!$passed} {
  exit 1
}
