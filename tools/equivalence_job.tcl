lassign $argv work top netlist stages libraries clocks threads

# INPUTS
# The checker refuses inputs in its own folder and paths through links, so
# everything is copied one folder below the real work folder.
set work [file normalize [file join [pwd] $work]]
set inputs $work/in
file mkdir $inputs

# Scan outputs are removed from the copy, as from the reference, because the
# RTL ties them low and the stitched netlist drives them in test.
set source [open $netlist]
set text [read $source]
close $source
if {![regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text]} {
    puts stderr "equivalence_job: no scan_out port in the header of $netlist"
    exit 1
}
if {![regsub {\moutput\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text]} {
    puts stderr "equivalence_job: no scan_out declaration in $netlist"
    exit 1
}
set copy [open $inputs/netlist.v w]
puts -nonewline $copy $text
close $copy

set hints {}
if {$stages ne ""} {
    file delete -force $inputs/stages
    file copy $stages $inputs/stages
    set hints "\nhints: \['in/stages'\]"
}

# JOB
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/netlist.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [quoted $libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [quoted $clocks]
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1800$hints"
close $job
