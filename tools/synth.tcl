# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The list holds LVT ahead of SLVT, so LVT sets the units, and the SRAM views last.
read_liberty $::env(SYNTH_LIBERTY)
read_lef $::env(SYNTH_LEF)

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so scan insertion could not swap them.
# Scan flops come in after the floorplan, and sequential cells stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *DFF*_ASAP7_75t_SL}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Kept for counting cells by unit; logic is still optimised across the borders.
set_keep_hierarchy -all -across
# The reset synchronizer keeps its borders, so that its test bypass stays a
# gate of its own that case analysis on test_mode can close.
set_keep_hierarchy -ports sce_reset_sync

# DESIGN
# Top parameters from the build (NAME=VALUE words), none for the RTL's defaults
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top
# The constraints leave out what names mapped registers (::sce_synthesis).
set ::sce_synthesis 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# DERATE
# The constraints' late derate does not reach the synthesis estimate, so a
# configuration that needs it gives the share here (SYNTH_DERATE).
if {$::env(SYNTH_DERATE) ne ""} {
    set_layout_estimate -figures [list derate $::env(SYNTH_DERATE)]
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# NETLIST
write_netlist -flat -paths $out/$top.v

# CELLS BY UNIT
# Each top-level instance counts with all below it, and a generate scope
# (g_lane[1], say) with the instance inside it.
set counts [dict create]
set slvt 0
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
        continue
    }
    set path [split $name .]
    set depth [expr {[string match g_* [lindex $path 0]] ? 2 : 1}]
    set unit [expr {[llength $path] > 1 ? [join [lrange $path 0 $depth-1] .] : "(top)"}]
    dict incr counts $unit
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt
    }
}
close $netlist
set total 0
set report [open $out/units.txt w]
puts $report [format "%-28s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-28s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-28s %8d" total $total]
puts $report [format "%-28s %7.1f%%" "SLVT share" [expr {100.0 * $slvt / $total}]]
close $report
