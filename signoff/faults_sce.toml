# A fault of the sources is a patch against the patched copy in
# build/sce/src, which the fault's build applies there. The patches in
# tests/faults/sce/ are release 1.0's and the ECOs' faults taken onto that
# copy. Each check runs on the built files as they stand (AS_BUILT=1),
# because a fault's copy of the build holds only the large files under needs.
# The copy's generated cases of the search and two_entries runs are over
# 1 MB, so every bench fault needs them, or those runs fail without it.

# FIRST REVIEW
[[fault]]
name = "sce_dr1_one_error_register"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr1_one_error_register.patch"
fails = "bench:run/test=spacing"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

[[fault]]
name = "sce_dr2_live_word"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr2_live_word.patch"
fails = "bench:run/test=two_entries"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

[[fault]]
name = "sce_dr3_no_abandon"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr3_no_abandon.patch"
fails = "bench:run/test=search"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

[[fault]]
name = "sce_dr4_gate_without_reset"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr4_gate_without_reset.patch"
fails = "bench:run/test=resets"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# The bench's tones run passes with this fault, because its tones do not
# overflow. The FFT unit test of the copy sees it.
[[fault]]
name = "sce_dr5_no_halving"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr5_no_halving.patch"
command = "bash build/sce/src/tests/unit/fft/run.sh"
says = "expected"

[[fault]]
name = "sce_dr6_read_data_reset"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr6_read_data_reset.patch"
fails = "bench:run/test=resets"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# The crossings check reads only the layout's netlist, so the synthesized
# netlist of the patched copy stands in for the layout.
[[fault]]
name = "sce_dr7_abandon_both_sides"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/dr7_abandon_both_sides.patch && make sce-netlist-def AS_BUILT=1 THREADS=4 && mkdir -p build/sce/flow/results/asap7/hawkhurst_sce/base && cp build/sce/synth/hawkhurst_sce.def build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.def"
fails = "crossings:unlisted/func"

# SECOND REVIEW
# ECO 1 put the gain R beside the shift by 2L. The patch fixes the shift at
# 34 and keeps R, which spans less than a factor of 4, so the loop gain again
# follows the weight's square.
[[fault]]
name = "sce_r2_1_fixed_shift"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/r2_1_fixed_shift.patch"
fails = "bench:run/test=spacing"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# ECO 1 narrowed the hand-off to the strongest candidate alone (row E1-2).
# The patch brings back the four candidates' eligibility and hands off each
# eligible one in turn, as the plan had it before R2-2.
[[fault]]
name = "sce_r2_2_every_candidate"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/r2_2_every_candidate.patch"
fails = "bench:run/test=search"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

[[fault]]
name = "sce_r2_3_no_entry_release"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/r2_3_no_entry_release.patch"
fails = "bench:run/test=rewrite"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# A zero-delay bench sees no setup window at the ports. The reset unit test
# of the copy sees the internal reset and the gate enables move off the edge.
[[fault]]
name = "sce_r2_4_unsynchronized_assertion"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/r2_4_unsynchronized_assertion.patch"
command = "bash build/sce/src/tests/unit/reset/run.sh"
says = "RESET UNIT TEST FAILED"

# DEFECTS FOUND AFTER RELEASE 2.0
# Each puts one defect of release 1.2 back into the fixed RTL (design review
# rows F-1 to F-3).
[[fault]]
name = "sce_f1_status_cleared_on_stop"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/f1_status_cleared_on_stop.patch"
fails = "bench:run/test=two_entries"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

[[fault]]
name = "sce_f2_stop_not_held"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/f2_stop_not_held.patch"
fails = "bench:run/test=two_entries"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

[[fault]]
name = "sce_f3_weak_release_on_equal"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/f3_weak_release_on_equal.patch"
fails = "bench:run/test=release"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# LOCK GEAR OF ECO 1
[[fault]]
name = "sce_lock_gear_removed"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/lock_gear_removed.patch"
fails = "bench:run/test=pull"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# SRAM CLOCK GATES OF ECO 2
# Function is unchanged, so only the bench's SRAM clock check sees it.
[[fault]]
name = "sce_capture_gate_open"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/capture_gate_open.patch"
fails = "bench:run/test=workload"
needs = ["build/sce/src/tests/cases/search/stim.hex", "build/sce/src/tests/cases/search/exp.hex",
         "build/sce/src/tests/cases/two_entries/stim.hex", "build/sce/src/tests/cases/two_entries/exp.hex"]

# CLOCK TREE
[[fault]]
name = "sce_clock_root_wire_slow"
build = "python3 tests/faults/slow_net.py build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef clknet_0_clk 8"
command = "make sce-clock-tree AS_BUILT=1 THREADS=1"
says = "clock tree: FAILED, clk insertion"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef"]

# VT SHARE
# The ECOs' own entries (eco_slvt_share_over, eco2_slvt_share_over) showed
# that the check read the ECO's netlist and not the release's. There is one
# layout now, so this entry covers all three.
[[fault]]
name = "sce_slvt_share_over"
build = "python3 tests/faults/more_slvt.py build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v"
command = "make sce-vt-share AS_BUILT=1"
says = "vt share: FAILED, SLVT"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v"]

# BROADCAST PINS
[[fault]]
name = "sce_east_pin_off_track"
build = "python3 tests/faults/move_pin.py build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.def 'bc_out_data[5]'"
command = "make sce-broadcast-pins AS_BUILT=1 THREADS=1"
says = "bc_in_data[5] spans"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.def"]

# ABSTRACT
# The macro keeps release 1.0's outline, pins and blockages, so its abstract
# must equal views/hawkhurst_sce.lef, which the rebuilt check holds. This
# entry takes the place of eco_abstract_moved_pin and eco2_abstract_moved_pin:
# bc_out_data[5] one track up.
[[fault]]
name = "sce_abstract_moved_pin"
build = "sed -i 's/RECT  133.836 35.472 133.92 35.496 ;/RECT  133.836 35.616 133.92 35.640 ;/' build/sce/views/hawkhurst_sce.lef && grep -q 35.616 build/sce/views/hawkhurst_sce.lef"
fails = "rebuilt:views/hawkhurst_sce.lef"
needs = ["build/sce/views/hawkhurst_sce.lef"]

# ABUTTED INSTANCES
# The bc_out_valid wire is made 300 times longer, which takes the seam path
# past the period at SS and FF.
[[fault]]
name = "sce_seam_wire_slow"
build = "python3 tests/faults/slow_net.py build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef bc_out_valid 300"
command = "make sce-abutted-timing AS_BUILT=1 THREADS=1"
says = "abutted timing: FAILED, worst seam slack"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef"]

# LIBERTY AGREEMENT
[[fault]]
name = "sce_model_arc_scaled"
build = "python3 tests/faults/scale_arc.py build/sce/views/hawkhurst_sce_ss_0p63v_100c.lib cln_valid clk 1.1"
command = "make sce-liberty-agreement AS_BUILT=1 THREADS=1"
says = "SS output_late_rise cln_valid clk differs by"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/sce/views/hawkhurst_sce.spef"]

# VIEWS AGAINST SIGN-OFF
# A fault's copy holds no report of the sign-off run under way, so the views
# are held to the slacks of the last full run on this layout, kept with the
# final DEF's hash in tests/faults/sce/signoff_slack.json. They must be taken
# again from a full run whenever the layout changes. The copy's make runs in
# build/sce/src, so the report is named from the project's root.
[[fault]]
name = "sce_views_output_budget_late"
build = "python3 tests/faults/shift_budget.py build/sce/views/hawkhurst_sce_func_ss_0p63v_100c.sdc 'cln_data[*]' -max 2"
command = "make sce-views-check AS_BUILT=1 THREADS=1 VIEWS_REPORT=$PWD/tests/faults/sce/signoff_slack.json"
says = "views timing: FAILED, worst"
needs = ["build/sce/views/hawkhurst_sce.v",
         "build/sce/views/hawkhurst_sce.spef"]

# SCAN SHIFT
[[fault]]
name = "sce_scan_stitch_open"
build = "python3 tests/faults/open_scan_input.py build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v"
command = "make sce-scan-shift AS_BUILT=1"
says = "scan chains: FAILED, chain"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v"]

# RESET IN FOUR STATES
[[fault]]
name = "sce_unreset_pslverr"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/unreset_pslverr.patch"
command = "make sce-reset-x AS_BUILT=1"
says = "samples had an unknown control output"
needs = ["build/sce/synth/hawkhurst_sce.v"]

# RESETS FROM A RANDOM START
# Only a random start shows PLAN's stale tag, because the bench masks an
# unknown PLAN and the reset check does not watch it.
[[fault]]
name = "sce_unreset_plan"
build = "patch -p1 --batch --forward -d build/sce/src < tests/faults/sce/unreset_plan.patch"
command = "make sce-reset-random AS_BUILT=1"
says = "resets run: FAILED"

# INTERRUPT ORDER
# The net from u_control's inverter to the D pin of u_irq_sync's first flop
# (_0083_ in 6_final.v) is made 300 times longer, which takes the level's
# path past half a clk period at every corner. The name is synthesis's, so it
# must be read again from 6_final.v after the netlist changes.
[[fault]]
name = "sce_irq_level_wire_slow"
build = "python3 tests/faults/slow_net.py build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef _0083_ 300"
command = "make sce-irq-order AS_BUILT=1 THREADS=1"
says = "irq order: FAILED"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.v",
         "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.spef"]

# FLOORPLAN CHECK OF CI
[[fault]]
name = "sce_capture_memory_turned"
build = "make sce-placed-script AS_BUILT=1 SCRIPT=tests/faults/turn_macro.tcl THREADS=1"
command = "make sce-floorplan-check AS_BUILT=1 THREADS=1"
says = "FAIL macro count and orientation"
needs = ["build/sce/flow/results/asap7/hawkhurst_sce/base/3_3_place_gp.odb",
         "build/sce/flow/results/asap7/hawkhurst_sce/base/1_2_yosys.v"]
