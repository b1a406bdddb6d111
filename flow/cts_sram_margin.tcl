# SRAM HOLD MARGIN
# The SRAMs have a typical view only, and it is read at every corner. The
# kit's flops are 1.40 times slower at SS than at TT and 0.76 times as fast at
# FF, so the view's 50 ps hold time is taken as up to 20 ps short at another
# corner. Hold repair gives the SRAM inputs that margin on top of the 10 ps
# uncertainty. It is a repair target only: sign-off times these pins with the
# specification's uncertainty.
# Each SRAM has one clock pin, and the state memories a read and a write clock.
set srams [get_cells -filter "ref_name =~ fake*"]
set state_memories [get_cells -filter "ref_name == fakeregfile_64x64"]
set expected [expr {[llength $srams] + [llength $state_memories]}]
set sram_clock_pins [get_pins -of_objects $srams -filter "is_clock"]
if {[llength $srams] == 0 || [llength $sram_clock_pins] != $expected} {
  error "found [llength $sram_clock_pins] SRAM clock pins, expected $expected"
}
set_clock_uncertainty -hold 30 $sram_clock_pins
