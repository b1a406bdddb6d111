# DESIGN REVIEW FAULTS
# Each patch puts one serious finding of the design review back into the RTL,
# as the plan had it before the fix, and names the check or test that must
# catch it. doc/design_review.rst lists them under "Covered by".

# FIRST REVIEW
[[fault]]
patch = "tests/faults/dr1_one_error_register.patch"
fails = "bench:run/test=spacing"

[[fault]]
patch = "tests/faults/dr2_live_word.patch"
fails = "bench:run/test=two_entries"

[[fault]]
patch = "tests/faults/dr3_no_abandon.patch"
fails = "bench:run/test=search"

[[fault]]
patch = "tests/faults/dr4_gate_without_reset.patch"
fails = "bench:run/test=resets"

# The FFT unit test compares every bin and candidate with the model, on
# full-scale records and the corner pattern. The bench's tones run passes
# with this fault.
[[fault]]
patch = "tests/faults/dr5_no_halving.patch"
command = "bash tests/unit/fft/run.sh"
says = "expected"

[[fault]]
patch = "tests/faults/dr6_read_data_reset.patch"
fails = "bench:run/test=resets"

# The crossings check reads only the layout's netlist, so the synthesized
# netlist stands in for the layout in the fault's copy.
[[fault]]
patch = "tests/faults/dr7_abandon_both_sides.patch"
build = "make THREADS=4 netlist-def && mkdir -p build/flow/results/asap7/hawkhurst_sce/base && cp build/synth/hawkhurst_sce.def build/flow/results/asap7/hawkhurst_sce/base/6_final.def"
fails = "crossings:unlisted/func"

# SECOND REVIEW
[[fault]]
patch = "tests/faults/r2_1_fixed_shift.patch"
fails = "bench:run/test=spacing"

[[fault]]
patch = "tests/faults/r2_2_every_candidate.patch"
fails = "bench:run/test=search"

[[fault]]
patch = "tests/faults/r2_3_no_entry_release.patch"
fails = "bench:run/test=rewrite"

# An asynchronous assertion reaches no port in a zero-delay simulation, so the
# bench passes with this fault. The reset unit test sees the internal reset
# and every clock-gate enable change between clock edges.
[[fault]]
patch = "tests/faults/r2_4_unsynchronized_assertion.patch"
command = "bash tests/unit/reset/run.sh"
says = "RESET UNIT TEST FAILED"
