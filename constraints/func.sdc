# FUNCTIONAL MODE
set ::sce_mode func

# Scan shift is off in functional use, so scan-enable muxes and clock-gate test enables are held.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode, not bypassed.
set_case_analysis 0 [get_ports test_mode]
