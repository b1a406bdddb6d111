# CLOCK WIRES
# Clock trunks route on M5 and above, so the tree is sized for M5 and M6
# wires rather than the platform's average clock wire.
set_wire_rc -clock -layers {M5 M6}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the clock nets here and
# join the nearest leaf of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
