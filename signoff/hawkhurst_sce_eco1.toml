include = ["signoff/hawkhurst_sce.limits.toml", "signoff/faults_eco1.toml"]
name = "hawkhurst_sce-$variant"

# The sign-off command reads every path from the project's root. The ECO's
# sources are the patched copy in build/eco/src, and eco/design_json.py
# writes its design description with each path into that copy, and each bench
# run pointed at the copy's test cases (make eco-design).
design = "build/eco/design.json"

[vars]
variant = "eco1"

[files]
synth = "build/eco/synth/hawkhurst_sce.v"
def = "build/eco/final/hawkhurst_sce.def"
gds = "build/eco/final/hawkhurst_sce.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc", "build/eco/src/constraints/hawkhurst_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc", "build/eco/src/constraints/hawkhurst_sce.sdc"]

# PORTS
# In functional use the scan and test ports keep 40% of their clock period,
# the share that scan shift gives every port.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's new flops are swapped and stitched the same way"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.ack_q", "u_control.irq_level", "u_main_reset.hold_q"]
reason = "the four-phase request and acknowledge, the interrupt level and the main-reset flag each cross through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write_q", "u_apb_bridge.address_q", "u_apb_bridge.write_data_q", "u_apb_bridge.strobe_q",
        "u_apb_bridge.read_data_q", "u_apb_bridge.error_q"]
reason = "held from one request to the next, and read only once the request or the acknowledge has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports reach the registers directly"

# INTENDED STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores the APB protection bits and the byte offset of the word address, and a transfer starts on apb_psel with apb_pready never high before the access phase"

# MUTANTS
# Mutants are drawn from the modules that the ECO changes. The others are
# those of release 1.0, whose sign-off drew its mutants from every module.
# The list follows the modules that eco/patches touches. A module that only
# kept modules instantiate (sce_sync, sce_sram_capture, sce_sram_bank) is
# not elaborated, and needs no entry.
[[mutants.keep]]
module = "sce_sine_table"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_reset_sync"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_clock_gate"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_sram_state"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_input"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_output"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_acquire"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_fft"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_peak"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_apb_bridge"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sce_broadcast"
reason = "unchanged since release 1.0"

# FROZEN
# The start is the final layout of release 1.0, which make rebuilds from the
# frozen RTL and scripts. The ECO may not touch the ports, the pin shapes and
# order or the outline. Placement, the clock tree and the logic are kept but
# for what except names. Routing and fill are not kept, because the new cells
# take fill sites and their nets are routed among the old wires.
#
# The except patterns name what ECO 1 changes on purpose:
#   registers it adds: the dither LFSR, the lock counts, the round count, the
#     magnitude, gain, tick and gear-shift stages, the gain product's sum and
#     carry words (which replace stage5_rotation), and the LOCK fields
#   registers whose next state it changes: the dithered weight step, the
#     level and normalized stages, the proportional step, and the control
#     registers with new reset values
#   registers it removes: stage3_level, and the exclusion and valid bits of
#     candidates 1 to 3, which the strongest-only hand-off no longer reads
#   the old gates of the changed cones, which synthesis names by number and
#     the ECO removes, and the repair buffers (rebuffer, remap, hold) on them
#   two lane flops that legalization shifted by one site beside resized
#     cells, and two leaf buffers left with no sink
#   the scan path where the new flops join a chain: the scan input of three
#     broadcast flops and the end of chain 0
[frozen]
start = "build/flow/results/asap7/hawkhurst_sce/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["g_lane*.u_lane.dither_q*", "g_lane*.u_lane.lock_count_q*", "g_lane*.u_lane.round_count_q*",
          "g_lane*.u_lane.stage1_step_shift*", "g_lane*.u_lane.stage3_magnitude*", "g_lane*.u_lane.stage4_gain*",
          "g_lane*.u_lane.stage5_rotation*", "g_lane*.u_lane.stage6_kp_shift*", "g_lane*.u_lane.stage_tick*",
          "u_control.lock_*",
          "g_lane*.u_lane.stage2_step_*", "g_lane*.u_lane.stage4_level*", "g_lane*.u_lane.stage6_normalized*",
          "g_lane*.u_lane.stage7_proportional*", "u_control.ki_shift*", "u_control.kp_shift*",
          "u_control.mu_shift*", "u_control.rel_level*", "u_control.settle_q*",
          "g_lane*.u_lane.stage3_level*", "u_control.exclude_q*", "u_control.candidate_valid_q*",
          "g_lane*.u_lane._*_", "g_lane*.u_lane.u_table._*_", "u_control._*_", "u_peak._*_", "u_input._*_",
          "u_apb_bridge._*_", "rebuffer*", "remap*", "hold*",
          "g_lane[1].u_lane.stage2_memory[44]$_DFF_P_", "g_lane[1].u_lane.stage3_estimate_q_high[4]$_DFF_P_",
          "clkbuf_leaf_412_clk", "clkbuf_leaf_414_clk",
          "scan_out[0]", "u_broadcast.bc_data[2]", "u_broadcast.bc_data[23]", "u_broadcast.bc_data[36]"]
reason = "registers that the change adds, alters or removes, the gates of the cones that it replaces, and the few cells that its repair shifted"

# ECO GOALS
# Bounds about 10% over the layout of ECO 1 (10,123 cells added, 4,341
# removed, 187 moved, 20,587 nets rerouted), so that a larger change fails.
# The change rebuilds the weight step, the discriminator's product and
# normalization and the proportional step in both lanes, and the control
# unit's hand-off and registers, with 256 new scan flops and repair buffers.
# The patch also rebuilds 167 kept registers' cones, mostly multiplier bits,
# whose old structure a short proof cannot match with the new netlist, and
# the cones' old gates go. Repair resizes some start cells and legalization
# shifts their neighbours by a site or two, and every net of a new, removed,
# resized or moved cell is routed again.
[[goal]]
figure = "cells_added"
max = 11200

[[goal]]
figure = "cells_removed"
max = 4800

[[goal]]
figure = "cells_moved"
max = 210

[[goal]]
figure = "nets_rerouted"
max = 22700

# HAND-OFF VIEWS
# The committed abstract and timing models of the ECO must equal those that
# make views builds from its layout.
[[rebuilt]]
committed = "views/eco1/hawkhurst_sce.lef"
built = "build/views_eco1/hawkhurst_sce.lef"

[[rebuilt]]
committed = "views/eco1/hawkhurst_sce_*.lib"
built = "build/views_eco1/hawkhurst_sce_*.lib"
