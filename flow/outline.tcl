# FROZEN OUTLINE
# DIE_AREA and CORE_AREA in the configuration take over once the outline is
# frozen, and stay empty until then. The floorplan accepts only one way of
# sizing the core.
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)] &&
    $::env(DIE_AREA) ne "" && $::env(CORE_AREA) ne ""} {
  unset -nocomplain ::env(CORE_UTILIZATION)
  puts "outline: fixed by DIE_AREA $::env(DIE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
# Flops count at their scan twin's area, because the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The stock sizing would give the core the aspect ratio, not the die, so the
# die is worked out here. Width and height step in 0.432 and 0.54 um, which
# keeps the 5:4 ratio exact and puts both on the site, row and track grids.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set width_step 0.432
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (w - 2m) (aspect w - 2m) = core area
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set steps [expr {int(ceil($width / $width_step - 1e-9))}]
set die_width [expr {$steps * $width_step}]
set die_height [expr {$steps * $width_step * $aspect}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2 (flops at scan area), macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {$utilization * 100}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
