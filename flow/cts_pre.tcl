# CLOCK WIRES
# Clock trunks route on M5 and above, so the tree is sized for M5 and M6
# wires rather than the platform's average clock wire.
set_wire_rc -clock -layers {M5 M6}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the clock nets here and
# join the nearest leaf of the register tree once it is built. A pin behind
# a clock gate of its own stays on the gate, and the gate leaves the tree
# instead, to join the tree where a leaf buffer would.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set only_srams 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
        set only_srams 0
      }
    }
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && $only_srams} {
      set gate_clock [[$driver getInst] findITerm CLK]
      if {[lsearch -index 0 $::sram_clock_gates $gate_clock] < 0} {
        lappend ::sram_clock_gates [list $gate_clock [[$gate_clock getNet] getName] $iterm]
        $gate_clock disconnect
      }
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins and [llength $::sram_clock_gates] SRAM clock gates held off the tree"
