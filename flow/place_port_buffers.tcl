# PORT BUFFERS AT THEIR PINS
# Each port buffer is moved onto its pin, so that every port net is short and
# the boundary timing does not depend on where placement left the buffer.
# Detailed placement legalizes the moves. The port net is marked do-not-touch,
# because repair after the clock tree otherwise removes a port's buffer where
# that shortens a path (rst_n in the speed grade), and no port may meet logic
# unbuffered. The buffer itself can still be resized.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $net setDoNotTouch 1
  incr moved
}
puts "port buffers: $moved moved onto their pins"
