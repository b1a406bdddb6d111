source [file join [file dirname [info script]] load_design.tcl]

load_macro
read_constraints
read_spef [required_files CHECK_SPEF]
check_parasitics

# SINKS
# The tree is followed from the clock port through buffers, inverters and
# clock gates. A gate's clock pin is a sink of its own, and the gate's
# output is followed to the registers behind it.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $master is_clock_gate]} {
        lappend sinks [list gate $pin]
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $master is_macro] || [get_property $master is_memory]} {
        lappend sinks [list sram $pin]
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks [list register $pin]
      } else {
        lappend sinks [list other $pin]
      }
    }
  }
  return $sinks
}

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

# REPORT
set insertion_limit [required_env CLOCK_INSERTION_LIMIT_PS]
set skew_limit [required_env CLOCK_SKEW_LIMIT_PS]

lassign [measure apb_clk] apb_insertion apb_skew
lassign [measure clk] insertion skew counts

set passed [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
puts [format "clock tree: %s, clk insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %s pins; apb_clk insertion %.1f ps, skew %.1f ps (reported only)" \
  [expr {$passed ? "passed" : "FAILED"}] $insertion $insertion_limit $skew $skew_limit $counts $apb_insertion $apb_skew]
if {!$passed} {
  exit 1
}
