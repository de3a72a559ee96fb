# ============================================================================
# marietta_dmx.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/marietta_dmx.limits.toml"
design  = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

[files]
synth = "build/synth/marietta_dmx.v"
def   = "build/final/marietta_dmx.def"
gds   = "build/final/marietta_dmx.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/marietta_dmx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marietta_dmx.shift.sdc"]

# ---------------------------------------------------------------- ports

# Drivers and loads of every port, and the test and reset ports that no
# budget of the specification names. The converter, payload and AHB budgets
# stand in the locked limits.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
