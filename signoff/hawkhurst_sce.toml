include = ["signoff/hawkhurst_sce.limits.toml", "signoff/faults_sce.toml"]

# The sign-off command reads every path from the project's root. The
# macro's sources are the patched copy in build/sce/src, and
# signoff/design_json.py writes its design description with each path into
# that copy (make sce-design).
design = "build/sce/design.json"

[files]
synth = "build/sce/synth/hawkhurst_sce.v"
def = "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.def"
gds = "build/sce/flow/results/asap7/hawkhurst_sce/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/sce/src/constraints/func.sdc", "build/sce/src/constraints/hawkhurst_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["build/sce/src/constraints/shift.sdc", "build/sce/src/constraints/hawkhurst_sce.sdc"]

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
model = ["build/sce/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/sce/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/sce/src/tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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

# HAND-OFF VIEWS
# The committed abstract and timing models must equal those that make views
# builds from the final layout.
[[rebuilt]]
committed = "views/hawkhurst_sce.lef"
built = "build/sce/views/hawkhurst_sce.lef"

[[rebuilt]]
committed = "views/hawkhurst_sce_*.lib"
built = "build/sce/views/hawkhurst_sce_*.lib"
