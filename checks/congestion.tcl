source [file join [file dirname [info script]] load_design.tcl]

# ROUTES
# Either the routes saved with the flow's global-route database, or a new
# route of a placed database with the flow's layer settings and the given
# number of congestion rounds (0 shows the demand before rip-up and reroute).
# A new route is not timing driven.
read_db [required_files CHECK_DB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_file [required_env CHECK_REPORT]
set source [required_env CHECK_ROUTES]

if {$source eq "saved"} {
  if {[$block getGCellGrid] eq "NULL"} {
    error "[required_env CHECK_DB] holds no global route"
  }
  set source_text "routes saved in [file tail $::env(CHECK_DB)]"
} elseif {[string is integer -strict $source]} {
  source [required_files CHECK_ROUTING_SETUP]
  global_route -congestion_iterations $source -allow_congestion \
    -congestion_report_file [file rootname $report_file].markers.rpt
  set source_text "new route of [file tail $::env(CHECK_DB)] with $source congestion rounds"
} else {
  error "CHECK_ROUTES must be saved or a number of rounds, not $source"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid after the route"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# GCELLS
# Gcell (i, j) holds the usage of its east edge on a horizontal layer and of
# its north edge on a vertical one, so each usage is placed at that edge when
# regions are given out. Usage counts the tracks taken by blockages and the
# layer adjustment as well as by wires, so a gcell under a macro is full with
# no wire in it.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
if {$columns < 2 || $rows < 2} {
  error "the gcell grid has $columns x $rows cells"
}

# WIRES
# Wire tracks per gcell and layer, counted from the route's own segments,
# tell a gcell crowded by wires from one that is only blocked.
set segment_file [file rootname $report_file].segments
write_global_route_segments $segment_file
proc column_of {x} {
  set index [expr {[lsearch -sorted -integer -bisect $::grid_x $x]}]
  expr {min(max($index, 0), $::columns - 1)}
}
proc row_of {y} {
  set index [expr {[lsearch -sorted -integer -bisect $::grid_y $y]}]
  expr {min(max($index, 0), $::rows - 1)}
}
set channel [open $segment_file]
set segments 0
while {[gets $channel line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x0 y0 layer0 x1 y1 layer1
  if {$layer0 ne $layer1 || ![string is integer -strict $x0]} {
    continue
  }
  incr segments
  if {$y0 == $y1} {
    set j [row_of $y0]
    for {set i [column_of [expr {min($x0, $x1)}]]} {$i < [column_of [expr {max($x0, $x1)}]]} {incr i} {
      incr wires($layer0,$i,$j)
    }
  } else {
    set i [column_of $x0]
    for {set j [row_of [expr {min($y0, $y1)}]]} {$j < [row_of [expr {max($y0, $y1)}]]} {incr j} {
      incr wires($layer0,$i,$j)
    }
  }
}
close $channel
file delete $segment_file
if {$segments == 0} {
  error "the route has no wire segment"
}

# REGIONS
# Found from the SRAMs' placement. The first region that holds a gcell's
# centre names it, so the narrow regions come first.
set pin_strip 5.0                     ;# um beside an SRAM's pin edge
set kinds {fakeram_256x64 capture fakeram7_256x32 bank fakeregfile_64x64 state}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $kinds [$master getName]]} {
    error "no region kind for the macro [$inst getName] ([$master getName])"
  }
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "the macro [$inst getName] has no index in its name"
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {$pins eq ""} {
      set pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    } else {
      lassign $pins px0 py0 px1 py1
      set pins [list [expr {min($px0, [$pin_box xMin])}] [expr {min($py0, [$pin_box yMin])}] \
        [expr {max($px1, [$pin_box xMax])}] [expr {max($py1, [$pin_box yMax])}]]
    }
  }
  if {$pins eq ""} {
    error "the macro [$inst getName] has no signal pins"
  }
  lassign $pins px0 py0 px1 py1
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set edges [list \
    west [expr {[microns $px0] - $x0}] east [expr {$x1 - [microns $px1]}] \
    south [expr {[microns $py0] - $y0}] north [expr {$y1 - [microns $py1]}]]
  set pin_edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  lappend macros [dict create kind [dict get $kinds [$master getName]] \
    label "[dict get $kinds [$master getName]] $index" box [list $x0 $y0 $x1 $y1] pin_edge $pin_edge]
}
if {[llength $macros] == 0} {
  error "the layout has no SRAM"
}

proc macros_of {kind} {
  set found {}
  foreach macro $::macros {
    if {[dict get $macro kind] eq $kind} {
      lappend found $macro
    }
  }
  return [lsort -command {apply {{a b} {
    set west_a [lindex [dict get $a box] 0]
    set west_b [lindex [dict get $b box] 0]
    expr {$west_a < $west_b ? -1 : ($west_a > $west_b ? 1 : 0)}
  }}} $found]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set regions {}

# Gaps between the banks of one FFT column
set banks [macros_of bank]
foreach lower $banks {
  foreach upper $banks {
    lassign [dict get $lower box] lx0 ly0 lx1 ly1
    lassign [dict get $upper box] ux0 uy0 ux1 uy1
    if {abs($lx0 - $ux0) < 0.01 && $uy0 > $ly1 && $uy0 - $ly1 < 5.0} {
      lappend regions [list "bank gap" [list $lx0 $ly1 $lx1 $uy0]]
    }
  }
}

# Strips beside the SRAM pin edges. Each reaches one gcell into the SRAM,
# because the gcell edge that crosses the SRAM's outline can fall on either
# side of it.
set reach [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]
foreach macro $macros {
  lassign [dict get $macro box] x0 y0 x1 y1
  switch [dict get $macro pin_edge] {
    west { set strip [list [expr {$x0 - $pin_strip}] $y0 [expr {$x0 + $reach}] $y1] }
    east { set strip [list [expr {$x1 - $reach}] $y0 [expr {$x1 + $pin_strip}] $y1] }
    south { set strip [list $x0 [expr {$y0 - $pin_strip}] $x1 [expr {$y0 + $reach}]] }
    north { set strip [list $x0 [expr {$y1 - $reach}] $x1 [expr {$y1 + $pin_strip}]] }
  }
  lappend regions [list "[dict get $macro label] pin edge" $strip]
}

foreach macro $macros {
  lappend regions [list "over SRAM" [dict get $macro box]]
}

# Channels between the two FFT columns and between the capture SRAMs
proc channel_between {name macros} {
  if {[llength $macros] < 2} {
    return
  }
  set west_edge -inf
  set east_edge inf
  set bottom inf
  set top -inf
  set first_x [lindex [dict get [lindex $macros 0] box] 0]
  foreach macro $macros {
    lassign [dict get $macro box] x0 y0 x1 y1
    if {abs($x0 - $first_x) < 0.01} {
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
    }
    set bottom [expr {min($bottom, $y0)}]
    set top [expr {max($top, $y1)}]
  }
  if {$east_edge > $west_edge && $east_edge < inf} {
    lappend ::regions [list $name [list $west_edge $bottom $east_edge $top]]
  }
}
channel_between "FFT channel" $banks
channel_between "capture channel" [macros_of capture]

# Lane columns, each ending at the east side of its state SRAM and reaching
# up to the capture SRAMs
set lane_top [lindex $core_box 3]
foreach macro [macros_of capture] {
  set lane_top [expr {min($lane_top, [lindex [dict get $macro box] 1])}]
}
set lane_west [lindex $core_box 0]
foreach macro [macros_of state] {
  lassign [dict get $macro box] x0 y0 x1 y1
  regexp {[0-9]+$} [dict get $macro label] lane
  lappend regions [list "lane $lane" [list $lane_west [lindex $core_box 1] $x1 $lane_top]]
  set lane_west $x1
}

proc region_at {x y} {
  foreach region $::regions {
    lassign [lindex $region 1] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return [lindex $region 0]
    }
  }
  return elsewhere
}

# USAGE BY LAYER AND REGION
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
    foreach field {capacity usage wires overflow full} {
      set total([$layer getName],$field) 0
    }
  }
}
set worst_count 5
set used_layers {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x0 [microns [lindex $grid_x $i]]
    set y0 [microns [lindex $grid_y $j]]
    set x1 [microns [lindex $grid_x [expr {$i + 1}]]]
    set y1 [microns [lindex $grid_y [expr {$j + 1}]]]
    set edge_region(HORIZONTAL) [region_at $x1 [expr {($y0 + $y1) / 2}]]
    set edge_region(VERTICAL) [region_at [expr {($x0 + $x1) / 2}] $y1]
    foreach layer $layers {
      set name [$layer getName]
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity <= 0} {
        continue
      }
      if {$name ni $used_layers} {
        lappend used_layers $name
      }
      set region $edge_region([$layer getDirection])
      if {![info exists region_edges($region)]} {
        set region_edges($region) 0
        set region_full($region) 0
        set region_overflow($region) 0
        set region_ratio($region) 0
        set region_layer($region) -
      }
      incr region_edges($region)
      set usage [$grid getUsage $layer $i $j]
      set wire [expr {[info exists wires($name,$i,$j)] ? $wires($name,$i,$j) : 0}]
      set overflow [expr {max(0.0, $usage - $capacity)}]
      set total($name,capacity) [expr {$total($name,capacity) + $capacity}]
      set total($name,usage) [expr {$total($name,usage) + $usage}]
      set total($name,wires) [expr {$total($name,wires) + $wire}]
      set total($name,overflow) [expr {$total($name,overflow) + $overflow}]
      set region_overflow($region) [expr {$region_overflow($region) + $overflow}]
      if {$wire == 0} {
        continue
      }
      set ratio [expr {double($usage) / $capacity}]
      if {$ratio >= 1.0} {
        incr total($name,full)
        incr region_full($region)
      }
      if {$ratio > $region_ratio($region)} {
        set region_ratio($region) $ratio
        set region_layer($region) $name
      }
      lappend worst($name) [list $overflow $ratio $wire $x0 $y0 $x1 $y1 $region $usage $capacity]
    }
  }
}
if {[llength $used_layers] == 0} {
  error "no routing layer has capacity in the gcell grid"
}

# REPORT
set out [open $report_file w]
proc emit {line} {
  puts $::out $line
  puts $line
}
emit "congestion: $source_text"
emit [format "congestion: %d x %d gcells of %.3f x %.3f um, %d wire segments" $columns $rows \
  [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] \
  [microns [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]] $segments]

emit "REGIONS"
emit "region\tx0\ty0\tx1\ty1"
foreach region $regions {
  lassign [lindex $region 1] x0 y0 x1 y1
  emit [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" [lindex $region 0] $x0 $y0 $x1 $y1]
}

emit "LAYERS"
emit "layer\tcapacity\tusage\twire_tracks\tfull_edges\toverflow"
set total_overflow 0
foreach name $used_layers {
  emit [format "%s\t%g\t%g\t%d\t%d\t%g" $name $total($name,capacity) $total($name,usage) \
    $total($name,wires) $total($name,full) $total($name,overflow)]
  set total_overflow [expr {$total_overflow + $total($name,overflow)}]
}

emit "WORST GCELLS"
emit "layer\trank\tx0\ty0\tx1\ty1\tregion\tusage\tcapacity\twire_tracks\toverflow"
foreach name $used_layers {
  if {![info exists worst($name)]} {
    continue
  }
  set ranked [lsort -decreasing -command {apply {{a b} {
    foreach index {0 1 2} {
      set difference [expr {[lindex $a $index] - [lindex $b $index]}]
      if {$difference != 0} {
        return [expr {$difference > 0 ? 1 : -1}]
      }
    }
    return 0
  }}} $worst($name)]
  set rank 0
  foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign $entry overflow ratio wire x0 y0 x1 y1 region usage capacity
    emit [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%g\t%g\t%d\t%g" $name [incr rank] \
      $x0 $y0 $x1 $y1 $region $usage $capacity $wire $overflow]
  }
}

emit "BY REGION"
emit "region\tedges\tfull_edges\tfull_per_100\toverflow\tworst_usage_pct\tworst_layer"
set density {}
foreach region [lsort [array names region_edges]] {
  set per_100 [expr {100.0 * $region_full($region) / $region_edges($region)}]
  lappend density [list $region $per_100]
  emit [format "%s\t%d\t%d\t%.2f\t%g\t%.1f\t%s" $region $region_edges($region) $region_full($region) \
    $per_100 $region_overflow($region) [expr {100.0 * $region_ratio($region)}] $region_layer($region)]
}

emit "TOTAL"
emit [format "overflow\t%g" $total_overflow]
close $out

set by_layer {}
foreach name $used_layers {
  lappend by_layer [format "%s %g" $name $total($name,overflow)]
}
puts [format "congestion: overflow %g tracks over the adjusted capacity (%s)" $total_overflow [join $by_layer {, }]]
set densest {}
foreach entry [lrange [lsort -real -decreasing -index 1 $density] 0 2] {
  lappend densest [format "%s %.2f" {*}$entry]
}
puts "congestion: full gcell edges per 100, densest regions: [join $densest {, }]"
