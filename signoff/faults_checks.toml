# Each check runs on the built files as they stand (AS_BUILT=1), because a
# fault's copy of the build holds only the large files under needs.

# CLOCK TREE
[[fault]]
name = "clock_root_wire_slow"
build = "python3 tests/faults/slow_net.py $(make -s print-FINAL_SPEF) clknet_0_clk 8"
command = "make clock-tree AS_BUILT=1 THREADS=1"
says = "clock tree: FAILED, clk insertion"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/flow/results/asap7/hawkhurst_sce/base/6_final.spef"]

# VT SHARE
[[fault]]
name = "slvt_share_over"
build = "python3 tests/faults/more_slvt.py $(make -s print-FINAL_NETLIST)"
command = "make vt-share AS_BUILT=1"
says = "vt share: FAILED, SLVT"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/6_final.v"]

# BROADCAST PINS
[[fault]]
name = "east_pin_off_track"
build = "python3 tests/faults/move_pin.py $(make -s print-FINAL_DEF) 'bc_out_data[5]'"
command = "make broadcast-pins AS_BUILT=1 THREADS=1"
says = "bc_in_data[5] spans"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/6_final.def"]

# ABUTTED INSTANCES
# The bc_out_valid wire is made 300 times longer, which takes the seam path
# past the period at SS and FF.
[[fault]]
name = "seam_wire_slow"
build = "python3 tests/faults/slow_net.py $(make -s print-FINAL_SPEF) bc_out_valid 300"
command = "make abutted-timing AS_BUILT=1 THREADS=1"
says = "abutted timing: FAILED, worst seam slack"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/flow/results/asap7/hawkhurst_sce/base/6_final.spef"]

# LIBERTY AGREEMENT
[[fault]]
name = "model_arc_scaled"
build = "python3 tests/faults/scale_arc.py $(make -s print-timing_model ARGUMENT=ss_0p63v_100c) cln_valid clk 1.1"
command = "make liberty-agreement AS_BUILT=1 THREADS=1"
says = "SS output_late_rise cln_valid clk differs by"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/views/hawkhurst_sce.spef"]

# VIEWS AGAINST SIGN-OFF
# The views are held to the slack figures of run r10's sign-off report, kept
# in tests/faults/signoff_slack_r10.json, because a fault's copy holds no
# report of the sign-off run under way. They belong to the final layout of
# release 1.0 and must be taken again from a full run if that layout changes.
# The cln_* output budget of the func SDC at SS is made 2 ps late, about the
# arrival error that run r03 found.
[[fault]]
name = "views_output_budget_late"
build = "python3 tests/faults/shift_budget.py build/views/hawkhurst_sce_func_ss_0p63v_100c.sdc 'cln_data[*]' -max 2"
command = "make views-check AS_BUILT=1 THREADS=1 VIEWS_REPORT=tests/faults/signoff_slack_r10.json"
says = "views timing: FAILED, worst"
needs = ["build/views/hawkhurst_sce.v",
         "build/views/hawkhurst_sce.spef"]

# SCAN SHIFT
[[fault]]
name = "scan_stitch_open"
build = "python3 tests/faults/open_scan_input.py $(make -s print-FINAL_NETLIST)"
command = "make scan-shift AS_BUILT=1"
says = "scan chains: FAILED, chain"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/6_final.v"]

# RESET IN FOUR STATES
[[fault]]
patch = "tests/faults/unreset_pslverr.patch"
command = "make reset-x AS_BUILT=1"
says = "samples had an unknown control output"
needs = ["build/synth/hawkhurst_sce.v"]

# RESETS FROM A RANDOM START
# PLAN is left out of the main reset. From a four-state start the bench reads
# it as unknown, which its masked compare lets pass, and the reset check does
# not watch it, so only a random start shows the stale tag.
[[fault]]
patch = "tests/faults/unreset_plan.patch"
command = "make reset-random AS_BUILT=1"
says = "resets run: FAILED"

# FLOORPLAN CHECK OF CI
[[fault]]
name = "capture_memory_turned"
build = "make placed-script SCRIPT=tests/faults/turn_macro.tcl THREADS=1"
command = "make floorplan-check AS_BUILT=1 THREADS=1"
says = "FAIL macro count and orientation"
needs = ["build/flow/results/asap7/hawkhurst_sce/base/3_3_place_gp.odb",
         "build/flow/results/asap7/hawkhurst_sce/base/1_2_yosys.v"]
