source [file join [file dirname [info script]] load_design.tcl]

# DESIGN
# The instances are read from the routed netlists and linked with their
# hierarchy, so that each takes its macro's parasitics under its own name.
foreach lef [required_files CHECK_LEF] {
  read_lef $lef
}
define_corners slow fast
foreach liberty [required_files CHECK_LIBERTY] {
  read_liberty -corner slow $liberty
}
foreach liberty [required_files CHECK_LIBERTY_FAST] {
  read_liberty -corner fast $liberty
}
foreach netlist [required_files CHECK_NETLIST] {
  read_verilog $netlist
}

# PAIR
# Each side of the pair takes the macro named for it, so that two different
# macros can be abutted as well as two copies of one.
set channel [open [file join [file dirname [info script]] abutted_pair.v]]
set pair [read $channel]
close $channel
foreach side {west east} {
  set macro [required_env CHECK_[string toupper $side]_TOP]
  if {[regsub -line "^(\\s*)hawkhurst_sce u_$side \\($" $pair "\\1$macro u_$side (" pair] != 1} {
    error "the pair names no instance u_$side"
  }
}
set pair_file [file join [required_env CHECK_OUT] pair.v]
set channel [open $pair_file w]
puts -nonewline $channel $pair
close $channel
read_verilog $pair_file
link_design -hier hawkhurst_sce_pair

# SEAM PARASITICS
# Each macro's parasitics end at its port, and the timer does not join a
# port net of one instance to the other's without a net at the top. The
# abutted pins touch, so every top net is written as a short of 1 mohm
# between the pins it joins.
set block [ord::get_db_block]
set top_spef [file join [required_env CHECK_OUT] pair_top.spef]
set channel [open $top_spef w]
puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"hawkhurst_sce_pair\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"abutted_timing.tcl\"\n*VERSION \"1\""
puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set top_nets 0
foreach net [[$block getTopModule] getModNets] {
  set driver ""
  set loads {}
  set connections {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      lappend connections "*P [$bterm getName] I"
    } else {
      lappend loads [$bterm getName]
      lappend connections "*P [$bterm getName] O"
    }
  }
  foreach iterm [$net getModITerms] {
    set name "[[$iterm getParent] getName]/[$iterm getName]"
    if {[[$iterm getChildModBTerm] getIoType] eq "OUTPUT"} {
      set driver $name
      lappend connections "*I $name O"
    } else {
      lappend loads $name
      lappend connections "*I $name I"
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  puts $channel "*D_NET [$net getName] 0\n*CONN\n[join $connections \n]\n*CAP\n*RES"
  set index 0
  foreach load $loads {
    puts $channel "[incr index] $driver $load 0.001"
  }
  puts $channel "*END\n"
  incr top_nets
}
close $channel

foreach corner {slow fast} {
  read_spef -corner $corner -path u_west [required_files CHECK_WEST_SPEF]
  read_spef -corner $corner -path u_east [required_files CHECK_EAST_SPEF]
  read_spef -corner $corner $top_spef
}
check_parasitics

# CONSTRAINTS
# The functional mode's clock, uncertainty and derates. The SRAMs have a
# typical view only and take twice the derate, as in the macro's own
# constraints.
set period [required_env CHECK_PERIOD_PS]
set derate [expr {[required_env CHECK_DERATE_PCT] / 100.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [required_env CHECK_SETUP_UNCERTAINTY_PS] [get_clocks clk]
set_clock_uncertainty -hold [required_env CHECK_HOLD_UNCERTAINTY_PS] [get_clocks clk]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay [expr {1.0 - 2 * $derate}] $sram_cells
set_timing_derate -late -cell_delay [expr {1.0 + 2 * $derate}] $sram_cells
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_propagated_clock [all_clocks]

# SEAM PATHS
# Every broadcast bit must give one timed path from the west instance's
# register to the east instance's, at each corner and for setup and hold.
set seam [get_nets {seam_valid seam_data[*]}]
set failed 0
set figures {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $seam -corner $corner -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] != [llength $seam]} {
      puts "abutted timing: $corner $delay has [llength $paths] timed seam paths, not [llength $seam]"
      set failed 1
    }
    set worst inf
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
        set worst_path $path
      }
    }
    if {$worst == inf} {
      set failed 1
      lappend figures "$corner [expr {$delay eq "max" ? "setup" : "hold"}] untimed"
      continue
    }
    set endpoint [get_full_name [get_property $worst_path endpoint]]
    puts [format "abutted timing: %s %s worst slack %.1f ps at %s" $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst $endpoint]
    if {$worst < 0} {
      set failed 1
      report_checks -through $seam -corner $corner -path_delay $delay -format full_clock_expanded
    }
    lappend figures [format "%s %s %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
  }
}

puts "abutted timing: [expr {$failed ? "FAILED" : "passed"}], worst seam slack [join $figures {, }] over [llength $seam] bits, $top_nets top nets joined"
if {$failed} {
  exit 1
}
