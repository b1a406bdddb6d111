include = ["signoff/hawkhurst_sce.limits.toml", "signoff/faults_eco2.toml"]
name = "hawkhurst_sce-$variant"

# The sign-off command reads every path from the project's root. The ECO's
# sources are the patched copy in build/eco2/src, and eco/design_json.py
# writes its design description with each path into that copy, and each bench
# run pointed at the copy's test cases (make eco-design).
design = "build/eco2/design.json"

[vars]
variant = "eco2"

[files]
synth = "build/eco2/synth/hawkhurst_sce.v"
def = "build/eco2/final/hawkhurst_sce.def"
gds = "build/eco2/final/hawkhurst_sce.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc", "build/eco2/src/constraints/hawkhurst_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc", "build/eco2/src/constraints/hawkhurst_sce.sdc"]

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
model = ["build/eco2/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/src/tb/macros/fakeregfile_64x64.v"]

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
# Mutants are drawn from the modules that ECO 2 changes: the three SRAM
# wrappers, which gain their clock gates, and the units that pass them the
# scan enable. The other modules are those of release 1.1.
[[mutants.keep]]
module = "sce_sine_table"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_reset_sync"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_clock_gate"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_input"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_output"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_peak"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_apb_bridge"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_broadcast"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "sce_control"
reason = "unchanged since release 1.1"

# FROZEN
# The start is ECO 1's final layout, which make rebuilds from the frozen
# RTL, ECO 1's patches and the scripts. ECO 2 keeps the ports, the pin shapes
# and order, the outline, placement, the clock tree and the logic, but for
# what except names:
#   the ten clock gates that it adds in front of the SRAMs' clock pins
#   the eight SRAMs, whose clock pins move under those gates
#   the eight SRAM clock buffers that the gates replace
#   the two gates of the CIC's integrators and combs, the 448 registers
#     that move under them, the 32 leaf buffers below them and the 16
#     acquisition leaf buffers left with no sink
#   two cells that legalization shifted by a site beside new cells
# The repair and hold buffers that the change adds are new cells and change
# nothing that is kept.
[frozen]
start = "build/eco/final/hawkhurst_sce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_acquire.g_capture*.u_capture.u_clock_gate.*", "u_fft.g_bank*.u_bank.u_clock_gate.*",
          "g_lane*.u_lane.u_state.u_read_gate.*", "g_lane*.u_lane.u_state.u_write_gate.*",
          "u_acquire.g_capture*.u_capture.u_ram", "u_fft.g_bank*.u_bank.u_ram", "g_lane*.u_lane.u_state.u_ram",
          "sram_clock_buffer_*", "u_acquire.u_comb_gate.*", "u_acquire.u_integrator_gate.*",
          "u_acquire.integrator_q*", "u_acquire.comb_q*", "u_acquire.previous_q*", "clkbuf_gate_*",
          "clkbuf_leaf_4_u_acquire__01097_", "clkbuf_leaf_5_u_acquire__01097_", "clkbuf_leaf_6_u_acquire__01097_",
          "clkbuf_leaf_9_u_acquire__01097_", "clkbuf_leaf_11_u_acquire__01097_", "clkbuf_leaf_12_u_acquire__01097_",
          "clkbuf_leaf_15_u_acquire__01097_", "clkbuf_leaf_20_u_acquire__01097_", "clkbuf_leaf_24_u_acquire__01097_",
          "clkbuf_leaf_26_u_acquire__01097_", "clkbuf_leaf_33_u_acquire__01097_", "clkbuf_leaf_35_u_acquire__01097_",
          "clkbuf_leaf_37_u_acquire__01097_", "clkbuf_leaf_39_u_acquire__01097_", "clkbuf_leaf_40_u_acquire__01097_",
          "clkbuf_leaf_41_u_acquire__01097_", "g_lane[0].u_lane.u_table._1956_", "g_lane[1].u_lane.eco_25983_"]
reason = "clock gates that the change adds, the SRAMs and CIC registers that they clock, the buffers that they replace, their new leaves, and two cells that legalization shifted"

# ECO GOALS
# The workload power at TT must fall at least 10% below release 1.1's
# 60.5 mW. The layout bounds lie about 10% over what the change needed
# (215 cells added, 24 removed, 2 resized, 2 moved; 507 nets rerouted in
# run e04, before the hold stage's margin on touched paths): the ten SRAM
# gates and two CIC gates, 32 leaf buffers below the CIC gates, the repair
# and hold buffers of the paths that the gates changed, and the 24 clock
# buffers left with no sink.
[[goal]]
figure = "power_mw"
max = 54.4

[[goal]]
figure = "cells_added"
max = 237

[[goal]]
figure = "cells_removed"
max = 27

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 560

# HAND-OFF VIEWS
# The committed abstract and timing models of the ECO must equal those that
# make views builds from its layout.
[[rebuilt]]
committed = "views/eco2/hawkhurst_sce.lef"
built = "build/views_eco2/hawkhurst_sce.lef"

[[rebuilt]]
committed = "views/eco2/hawkhurst_sce_*.lib"
built = "build/views_eco2/hawkhurst_sce_*.lib"
