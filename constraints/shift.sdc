# SCAN SHIFT MODE
set ::sce_mode shift

# Every scan flop shifts and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed in test, so the reset ports reach the registers directly.
set_case_analysis 1 [get_ports test_mode]
