# ARGUMENTS
# tclsh flow/views/write_sdc.tcl OUTPUT MODE SDC... [-arrivals FILE CORNER]
set usage "usage: write_sdc.tcl OUTPUT MODE SDC... \[-arrivals FILE CORNER\]"
set arguments $argv
set arrival_file ""
set corner ""
set at [lsearch -exact $arguments -arrivals]
if {$at >= 0} {
  if {[llength $arguments] != $at + 3} {
    puts stderr $usage
    exit 1
  }
  lassign [lrange $arguments $at+1 end] arrival_file corner
  set arguments [lrange $arguments 0 $at-1]
}
if {[llength $arguments] < 3} {
  puts stderr $usage
  exit 1
}
set sources [lassign $arguments output mode]
set root [pwd]

# ARRIVALS
# The file holds one line per clock, as clock_arrival.tcl writes it: the
# clock's name and a dictionary of its mean arrival, the register nearest
# that mean and the early and late arrival there, in ps.
proc read_arrivals {path} {
  set channel [open $path]
  set found {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line clock values
    foreach key {mean pin early late sinks} {
      if {![dict exists $values $key]} {
        error "$path: no $key for clock $clock"
      }
    }
    dict set found $clock $values
  }
  close $channel
  if {![dict size $found]} {
    error "$path holds no clock"
  }
  return $found
}

set arrivals {}
if {$arrival_file ne ""} {
  set arrivals [read_arrivals $arrival_file]
}

# RECORDING INTERPRETER
# The mode's constraints run in a child interpreter whose SDC commands only
# record what they are given. Getters return tokens (@1, @2 ...) that stand
# for the query as written, so that collections can be joined and passed
# around as the SDC does. A command that is not known stops the run.
set objects {}
set entries {}

proc object {kind args} {
  global objects
  set token @[expr {[dict size $objects] + 1}]
  dict set objects $token [list $kind $args]
  return $token
}

proc record {command frame arguments} {
  global entries
  set file ""
  set line ""
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set file [file normalize [dict get $frame file]]
    set line [dict get $frame line]
  }
  lappend entries [list $command $file $line $arguments]
  return ""
}

set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers}
set recorded {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
              set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_load
              set_input_transition set_input_delay set_output_delay set_case_analysis set_logic_zero
              set_logic_one set_max_delay set_min_delay set_false_path set_multicycle_path
              set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout}

set sdc [interp create]
foreach getter $getters {
  interp alias $sdc $getter {} object $getter
}
interp alias $sdc views_record {} record
foreach command $recorded {
  $sdc eval [list proc $command args "views_record $command \[info frame -1\] \$args"]
}

# at_mean_arrival comes from the sign-off installation's sdc.tcl. Here it
# names the clock and marks the delay, which gets its number below. A file
# outside the project (that sdc.tcl) is not read. Links are not followed in
# this test, because build/ may be a link out of the project and the ECO's
# constraints lie in its copy there.
$sdc eval {
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin @arrival:$clock]
  }
  rename source views_real_source
  proc source {file} {
    if {![string match [pwd]/* [file join [pwd] $file]]} {
      return
    }
    uplevel #0 [list views_real_source $file]
  }
}

foreach file $sources {
  if {[catch {$sdc eval [list source $file]} message]} {
    puts stderr "write_sdc: $file: $message"
    exit 1
  }
}
interp delete $sdc

# RENDERING
proc quoted {word} {
  if {[regexp {^[A-Za-z0-9_./*:-]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc render_object {token} {
  global objects
  lassign [dict get $objects $token] kind words
  set parts [list $kind]
  foreach word $words {
    lappend parts [quoted $word]
  }
  return "\[[join $parts]\]"
}

# A list of tokens is one collection. Plain queries of one kind are joined
# into one query.
proc render_argument {argument} {
  global objects
  if {[catch {llength $argument} count] || $count == 0} {
    return [list $argument]
  }
  foreach word $argument {
    if {![dict exists $objects $word]} {
      return [list $argument]
    }
  }
  if {$count == 1} {
    return [render_object $argument]
  }
  set kinds {}
  set patterns {}
  foreach token $argument {
    lassign [dict get $objects $token] kind words
    lappend kinds $kind
    if {[llength $words] != 1 || [string match -* [lindex $words 0]]} {
      set patterns {}
      break
    }
    lappend patterns {*}[lindex $words 0]
  }
  if {[llength [lsort -unique $kinds]] == 1 && [llength $patterns]} {
    return "\[[lindex $kinds 0] {[join $patterns]}\]"
  }
  return "\[list [join [lmap token $argument { render_object $token }]]\]"
}

proc render {command arguments} {
  join [concat [list $command] [lmap argument $arguments { render_argument $argument }]]
}

proc number {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text "" text
  return $text
}

# PORT BUDGETS
# A delay against the mean arrival becomes a number on the clock's edge, at
# the one corner whose arrivals were given. The -max budget takes the late
# arrival and the -min budget the early arrival. An input delay adds the
# arrival and an output delay subtracts it. A delay that names neither side
# is split in two. The result is a list of commands, each the command's
# words and a note on how its value was found.
proc port_delay {command arguments} {
  global arrivals
  set flags {}
  set positional {}
  set clock ""
  set marked 0
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend flags -clock $clock
      }
      -reference_pin {
        set pin [lindex $arguments [incr index]]
        if {[string match @arrival:* $pin]} {
          set marked 1
        } else {
          lappend flags -reference_pin $pin
        }
      }
      -max - -min {
        lappend sides $word
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {!$marked} {
    return [list [list [concat $flags $sides $positional] ""]]
  }
  if {[llength $positional] != 2} {
    error "$command [join $arguments]: expected a value and the ports"
  }
  lassign $positional value ports
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set result {}
  foreach side $sides {
    set total $value
    set note ""
    if {[dict size $arrivals]} {
      set edge [expr {$side eq "-max" ? "late" : "early"}]
      if {![dict exists $arrivals $clock]} {
        error "no arrival for clock $clock"
      }
      set arrival [dict get $arrivals $clock $edge]
      set total [expr {$value + $sign * $arrival}]
      set note "[number $value] [expr {$sign > 0 ? "+" : "-"}] [number $arrival]"
    }
    lappend result [list [concat $flags $side [number $total] [list $ports]] $note]
  }
  return $result
}

# SOURCE COMMENTS
# A recorded command takes the comment lines of its own paragraph that stand
# above it, within its own block, and a comment at the end of its line.
# Headings in capitals are left out, since the output has its own.
array set file_lines {}
proc source_lines {file} {
  global file_lines
  if {![info exists file_lines($file)]} {
    set channel [open $file]
    set file_lines($file) [split [read $channel] \n]
    close $channel
  }
  return $file_lines($file)
}

set shown {}
proc comments {file line} {
  global shown
  if {$file eq "" || $line eq ""} {
    return {}
  }
  set lines [source_lines $file]
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string index $text end] eq "\{"} {
      break
    }
    if {[string index $text 0] ne "#"} {
      continue
    }
    set body [string trim [string range $text 1 end]]
    if {$body eq [string toupper $body] || [dict exists $shown $file:$index]} {
      continue
    }
    dict set shown $file:$index 1
    set found [linsert $found 0 $text]
  }
  return $found
}

proc trailing {file line} {
  if {$file eq "" || $line eq ""} {
    return ""
  }
  if {[regexp {;\s*(#.*)$} [lindex [source_lines $file] $line-1] -> comment]} {
    return $comment
  }
  return ""
}

# OUTPUT BY SECTION
set sections {
  CLOCKS {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
          set_clock_transition set_propagated_clock}
  DERATES {set_timing_derate}
  {DRIVERS AND LOADS} {set_driving_cell set_load set_input_transition}
  {CASE ANALYSIS} {set_case_analysis set_logic_zero set_logic_one}
  {PORT BUDGETS} {set_input_delay set_output_delay}
  EXCEPTIONS {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
              set_disable_timing}
  LIMITS {set_max_transition set_max_capacitance set_max_fanout}
}

set names [lmap file $sources { string map [list $root/ {}] [file join $root $file] }]
set scope "the $mode mode"
if {$corner ne ""} {
  append scope " at $corner"
}
set lines [list "# Written by make views (flow/views/write_sdc.tcl) from [join $names { and }];\
  $scope, times in ps and capacitances in fF."]

dict for {heading commands} $sections {
  set block {}
  if {$heading eq "PORT BUDGETS" && [dict size $arrivals]} {
    lappend block "# Budgets count from the mean arrival of the routed tree at the registers, at $corner."
    lappend block "# -max delays take the late arrival and -min delays the early arrival at the register"
    lappend block "# nearest that mean, so this file times setup and hold at $corner only."
    dict for {clock values} $arrivals {
      lappend block "# $clock at $corner: mean [number [dict get $values mean]] over [dict get $values sinks]\
        registers, early [number [dict get $values early]] and late [number [dict get $values late]]\
        at [dict get $values pin]"
    }
  }
  set count 0
  foreach entry $entries {
    lassign $entry command file line arguments
    if {$command ni $commands} {
      continue
    }
    incr count
    lappend block {*}[comments $file $line]
    set end [trailing $file $line]
    if {$command in {set_input_delay set_output_delay}} {
      set rendered [port_delay $command $arguments]
    } else {
      set rendered [list [list $arguments ""]]
    }
    foreach pair $rendered {
      lassign $pair words note
      set text [render $command $words]
      if {$note ne ""} {
        append text "   ;# $note"
      } elseif {$end ne ""} {
        append text "   ;$end"
      }
      lappend block $text
    }
  }
  if {$heading eq "CLOCKS" && $count} {
    lappend block "# The tree is built, so every clock is propagated."
    lappend block "set_propagated_clock \[all_clocks\]"
  }
  if {$count} {
    lappend lines "" "# $heading" {*}$block
  }
}

set known [concat {*}[dict values $sections]]
foreach entry $entries {
  if {[lindex $entry 0] ni $known} {
    error "[lindex $entry 0] has no section"
  }
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "write_sdc: $output, [llength $entries] commands from [join $names { and }]"
