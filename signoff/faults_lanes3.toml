# Faults of the three-lane derivative, hawkhurst_sce_lanes3.
#
# The project's own checks that apply to the derivative's layout, each run
# through its make lanes3-* target on the derivative's build, and one fault
# for each serious row of its review that can be planted (doc/design_review.rst):
# D3-1 and R3-1. D3-2 changed nothing that a fault could take away, and the
# minor row R3-3 has a neighbouring fault (see BENCH below). Each check
# runs on the built files as they stand (AS_BUILT=1), because a fault's copy
# of the build holds only the large files under needs. A fault of the derivative's sources is a patch against
# its patched copy in build/lanes3/src.
#
# Not planted here: views-check, which compares the views with the report
# of the sign-off run under way, and reset-random. Release 1.0's list holds
# a fault for each (signoff/faults_checks.toml), the views one against a
# report kept from run r10; the derivative has no such kept report.

# CLOCK TREE
[[fault]]
name = "lanes3_clock_root_wire_slow"
build = "python3 tests/faults/slow_net.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef clknet_0_clk 8"
command = "make lanes3-clock-tree AS_BUILT=1 THREADS=1"
says = "clock tree: FAILED, clk insertion"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v",
         "build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef"]

# Review row R3-1: the SRAM gates at the wrapper's ICGx1, as the RTL gives
# them, in place of the ICGx8DC that the clock-tree stage sizes them to. The
# parasitics are kept.
[[fault]]
name = "lanes3_r3_1_sram_gates_small"
build = "sed -i 's/^ ICGx8DC_ASAP7_75t_L / ICGx1_ASAP7_75t_L /' build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v && ! grep -q ICGx8DC build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v"
command = "make lanes3-clock-tree AS_BUILT=1 THREADS=1"
says = "clock tree: FAILED, clk insertion"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v",
         "build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef"]

# VT SHARE
[[fault]]
name = "lanes3_slvt_share_over"
build = "python3 tests/faults/more_slvt.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v"
command = "make lanes3-vt-share AS_BUILT=1"
says = "vt share: FAILED, SLVT"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v"]

# BROADCAST PINS
[[fault]]
name = "lanes3_east_pin_off_track"
build = "python3 tests/faults/move_pin.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.def 'bc_out_data[5]'"
command = "make lanes3-broadcast-pins AS_BUILT=1 THREADS=1"
says = "bc_in_data[5] spans"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.def"]

# Review row D3-1: the band and the M6 and M8 strap ends 8 um higher than
# hawkhurst_sce's, in the layout and in the abstract. The derivative's own
# pin check still passes; the check against hawkhurst_sce's abstract fails.
[[fault]]
name = "lanes3_d3_1_band_raised"
build = "python3 tests/faults/raise_band.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.def build/lanes3/views/hawkhurst_sce_lanes3.lef 8"
command = "make lanes3-broadcast-pins AS_BUILT=1 THREADS=1 && make lanes3-broadcast-pins-release AS_BUILT=1 THREADS=1"
says = "meets nothing at the west edge against hawkhurst_sce's east"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.def"]

# ABUTTED INSTANCES
# The bc_out_valid wire is made 300 times longer, which takes the seam path
# past the period, for two derivatives and for the derivative west of
# hawkhurst_sce.
[[fault]]
name = "lanes3_seam_wire_slow"
build = "python3 tests/faults/slow_net.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef bc_out_valid 300"
command = "make lanes3-abutted-timing AS_BUILT=1 THREADS=1"
says = "abutted timing: FAILED, worst seam slack"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v",
         "build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef"]

[[fault]]
name = "lanes3_release_seam_wire_slow"
build = "python3 tests/faults/slow_net.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef bc_out_valid 300"
command = "make lanes3-abutted-release-east AS_BUILT=1 THREADS=1"
says = "abutted timing: FAILED, worst seam slack"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v",
         "build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef",
         "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef"]

# INTERRUPT ORDER
# The net from u_control's inverter to the D pin of u_irq_sync's first flop
# (_0083_ in 6_final.v) is made 300 times longer, which takes the level's
# path past half a clk period at every corner. The name is synthesis's, so
# it must be read again from 6_final.v after the netlist changes.
[[fault]]
name = "lanes3_irq_level_wire_slow"
build = "python3 tests/faults/slow_net.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef _0083_ 300"
command = "make lanes3-irq-order AS_BUILT=1 THREADS=1"
says = "irq order: FAILED"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v",
         "build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.spef"]

# LIBERTY AGREEMENT
[[fault]]
name = "lanes3_model_arc_scaled"
build = "python3 tests/faults/scale_arc.py build/lanes3/views/hawkhurst_sce_lanes3_ss_0p63v_100c.lib cln_valid clk 1.1"
command = "make lanes3-liberty-agreement AS_BUILT=1 THREADS=1"
says = "SS output_late_rise cln_valid clk differs by"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v",
         "build/lanes3/views/hawkhurst_sce_lanes3.spef"]

# SCAN SHIFT
[[fault]]
name = "lanes3_scan_stitch_open"
build = "python3 tests/faults/open_scan_input.py build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v"
command = "make lanes3-scan-shift AS_BUILT=1"
says = "scan chains: FAILED, chain"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.v"]

# RESET IN FOUR STATES
[[fault]]
name = "lanes3_unreset_pslverr"
build = "patch -p1 --batch --forward -d build/lanes3/src < tests/faults/unreset_pslverr.patch"
command = "make lanes3-reset-x AS_BUILT=1"
says = "samples had an unknown control output"
needs = ["build/lanes3/synth/hawkhurst_sce_lanes3.v"]

# FLOORPLAN CHECK
[[fault]]
name = "lanes3_capture_memory_turned"
build = "make lanes3-placed-script AS_BUILT=1 SCRIPT=tests/faults/turn_macro.tcl THREADS=1"
command = "make lanes3-floorplan-check AS_BUILT=1 THREADS=1"
says = "FAIL macro count and orientation"
needs = ["build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/3_3_place_gp.odb",
         "build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/1_2_yosys.v"]

# BENCH
# Review row R3-3. Its own case, the SRAM pin checks naming hawkhurst_sce
# (lanes3/faults/r3_3_release_name_in_sram_checks.patch), stops the bench
# at elaboration ("Can't find definition of scope/variable: 'hawkhurst_sce'"
# at sram_checks.svh:59), and the faults check counts that as a crash, not
# as a catch (run l04). No other name for the macro can elaborate and still
# change what the checks see. The only scopes that enclose all nine SRAM
# models are the macro and the bench, and their clk, scan_en and rst_n are
# the same nets. This fault ties lane 2's scan_en high, so both gates of
# the third state memory stay open. Only the SRAM pin checks see that, and
# only because they take scan_en from hawkhurst_sce_lanes3 and not from the
# lane. Every run stops at 2 ns on lane 2's read clock check.
[[fault]]
name = "lanes3_r3_3_lane2_state_gates_open"
build = "patch -p1 --batch --forward -d build/lanes3/src < lanes3/faults/r3_3_lane2_state_gates_open.patch"
fails = "bench:run/test=workload"
