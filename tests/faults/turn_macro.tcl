read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# A firm or fixed instance keeps its orientation, so it is freed for the turn.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    set status [$inst getPlacementStatus]
    set before [$inst getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    $inst setPlacementStatus $status
    puts "turn_macro: [$inst getName] turned from R0 to [$inst getOrient] on its footprint"
    write_db $::env(PLACED_DB)
    exit 0
  }
}
error "no fakeram_256x64 is placed in R0"
