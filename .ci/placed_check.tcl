# DESIGN
foreach library $::env(SLOW_LIBERTY) {
    read_liberty $library
}
read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# The reset ports have no input delay, since set_max_delay bounds them, so
# missing input delays show as unconstrained endpoints instead.
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend faults "macro $name is not placed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}
puts "placed check: [llength $macros] macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
# Cells are not on their rows yet, so the grid is judged by its nets alone.
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    if {![llength [$net getBTerms]]} {
        lappend faults "supply net [$net getName] has no pin"
    }
    if {![llength [$net getSWires]]} {
        lappend faults "supply net [$net getName] has no grid"
    }
}
if {$supplies < 2} {
    lappend faults "the design has $supplies supply nets"
}

# VERDICT
foreach fault $faults {
    puts "placed check: $fault"
}
if {[llength $faults]} {
    error "placed check: [llength $faults] faults"
}
puts "placed check: macros and supplies are legal"
