# Sign-off configuration of the eru block
include = "signoff/eru.limits.toml"
design = "design.json"

[files]
synth = "build/synth/eru.v"
def = "build/place/eru_placed.def"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/eru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eru_capture.sdc"]

# SRAM macros of the kit, simulated with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Scan chains are swapped in and stitched in the layout; test_mode is a port of the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# Port budgets of the test modes, as the shift and capture constraints give them: functional pins get
# 500 ps of each 1250 ps tester cycle, scan pins 2 ns of their group's 5 ns period
[[timing.port]]
name = ["rxp_*", "dma_*", "host_*", "cpl_*", "tev_*", "tx_*", "conn_*", "apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan pins in functional mode carry nothing; they keep the tightest functional budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
