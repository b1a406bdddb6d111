lassign $argv work golden candidate top parameters libraries clocks wrappers test_enable threads
package require json

# FOLDERS
# The checker refuses inputs in its own folder and paths through links.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in
set sources [dict create golden [file normalize $golden] candidate [file normalize $candidate]]
set library_options [concat {*}[lmap library $libraries {list --lib $library}]]

proc fail {message} {
    puts stderr "rtl equivalence: $message"
    exit 1
}

proc design_files {source} {
    set channel [open $source/design.json]
    set design [json::json2dict [read $channel]]
    close $channel
    return [lmap file [dict get $design files] {file join $source $file}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# $name.v from the reference form of the synthesis tool, lowered to Yosys's
# one-bit cells because the checker takes word-level cells in a golden only.
# Both sides go through the same lowering. Undefined values become 0 on both,
# since the checker refuses an x in a candidate. A test enable that the top
# has as a port while the other side may not is tied to 0 and removed.
proc reference {name top options files tie} {
    global work library_options libraries test_enable
    if {[catch {exec gatesyn ref --top $top {*}$library_options {*}$options \
            --findings $work/in/$name.findings -o $work/in/$name.ref.v {*}$files > $work/$name.ref.log 2>@1}]} {
        fail "no reference for $name ([file tail $work]/$name.ref.log)"
    }
    set script {}
    foreach library $libraries {
        lappend script "read_liberty -lib $library"
    }
    lappend script "read_verilog -lib $work/in/$name.ref.v.boxes" "read_verilog -icells $work/in/$name.ref.v" \
        "hierarchy -top $top"
    if {$tie && [regexp "\\minput\\s+$test_enable\\s*;" [read_text $work/in/$name.ref.v]]} {
        lappend script "delete -port $top/$test_enable" "setundef -zero -undriven"
    }
    lappend script opt_clean techmap opt_clean "setundef -zero" opt_clean \
        "write_verilog -noattr -noexpr $work/in/$name.v"
    write_text $work/$name.lower.ys [join $script \n]\n
    if {[catch {exec yosys -q -l $work/$name.lower.log -s $work/$name.lower.ys > /dev/null 2>@1}]} {
        fail "the lowering of $name failed ([file tail $work]/$name.lower.log)"
    }
    file copy -force $work/in/$name.ref.v.boxes $work/in/$name.boxes
}

# The test enable pin of each SRAM wrapper goes from instances and boxes,
# once it is seen to come from the top's own port, which the job holds at 0.
proc drop_test_pins {name} {
    global work wrappers test_enable
    set text [read_text $work/in/$name.v]
    set count 0
    foreach {wrapper model} $wrappers {
        foreach match [regexp -all -inline -indices "\n  $wrapper \[^;\]*;" $text] {
            set instance [string range $text {*}$match]
            if {![regexp "\\.$test_enable\\((\[^)\]*)\\)" $instance -> net]} {
                continue
            }
            if {[string trim $net] ne $test_enable} {
                fail "$name: $wrapper has $test_enable from $net, not from the port"
            }
            incr count
        }
    }
    set pattern "\n    \\.$test_enable\\($test_enable\\),|,\n    \\.$test_enable\\($test_enable\\)(?=\n  \\);)"
    regsub -all $pattern $text {} text
    write_text $work/in/$name.v $text

    set boxes [read_text $work/in/$name.boxes]
    regsub -all "\\m$test_enable, |, $test_enable\\M" $boxes {} boxes
    regsub -all "\n  input $test_enable;" $boxes {} boxes
    write_text $work/in/$name.boxes $boxes
    return $count
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

proc job {name top clocks keys} {
    global work libraries threads
    set job [open $work/$name.yaml w]
    puts $job "input_paths:
  - \['in/golden.$name.v', 'in/golden.$name.boxes'\]
  - \['in/candidate.$name.v', 'in/candidate.$name.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [quoted $libraries]
fine_cells: both
clock: [quoted $clocks]
report_json: '$name.report.json'
log_file: '$name.eqcheck.log'
threads: $threads
budget_wall_s: 900
$keys"
    close $job
}

# WRAPPERS
# Each SRAM wrapper with the SRAM's behavioural model read as logic, so that
# the memory words and the read data are registers and the macro's clock
# pins are compared through what they do. The wrappers take the first clock
# on a port of the same name.
foreach {wrapper model} $wrappers {
    foreach side {golden candidate} {
        set source [dict get $sources $side]
        reference $side.$wrapper $wrapper {} [list {*}[design_files $source] $source/$model] 1
    }
    job $wrapper $wrapper [lindex $clocks 0] "clock_gates: as_enables"
}

# TOP
# The wrappers are boxes here, compared at every pin. The acquisition's new
# gates clock registers that the golden clocks with an enable, so a gate may
# stand for its registers' enable here too.
set boxes [concat {*}[lmap {wrapper model} $wrappers {list --blackbox $wrapper}]]
set top_options [list {*}[lmap parameter $parameters {string cat -G $parameter}] {*}$boxes --remove-port scan_out]
foreach side {golden candidate} {
    set source [dict get $sources $side]
    reference $side.top $top $top_options [design_files $source] 0
    puts "rtl equivalence: $side, [drop_test_pins $side.top] wrapper pins of $test_enable dropped"
}
job top $top $clocks "control_rule: off\nconstants: {$test_enable: 0}\nclock_gates: as_enables"

# PROOFS
# Only exit code 0 is a pass.
cd $work
set passed 1
foreach name [list {*}[lmap {wrapper model} $wrappers {set wrapper}] top] {
    set status 0
    if {[catch {exec eqcheck --config $name.yaml > $name.run.log 2>@1} result options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
    }
    set verdict [lsearch -inline -regexp [split [read_text $name.run.log] \n] {Verdict}]
    puts "rtl equivalence: $name exit $status, [string range [regsub {^.*Verdict: } $verdict {}] 0 400]"
    if {$status != 0} {
        set passed 0
    }
}
exit [expr {!$passed}]
