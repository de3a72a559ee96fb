# ============================================================================
# marietta_dmx.common.toml : sign-off settings shared by both speed grades
# ============================================================================

# Included by marietta_dmx.toml (1.0625 GHz) and marietta_dmx_1250.toml
# (1.25 GHz). Both judge one build: the same netlist, layout and GDS. Each
# grade's file adds its locked limits, its design description (the bench
# runs at the grade's core period), its functional constraints and goals.

patience = 3
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

[files]
synth = "build/synth/marietta_dmx.v"
def   = "build/final/marietta_dmx.def"
gds   = "build/final/marietta_dmx.gds"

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

# ---------------------------------------------------------------- structure

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one where a chain passes from one clock tree to another, transparent while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite's SEQ and NONSEQ are served alike, so only HTRANS[1] tells a transfer from IDLE or BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 23"

[[allow]]
what   = "unread_input"
names  = ["dac_strobe[2]"]
reason = "strobe bit 2 is reserved by the converter interface and ignored"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "the core reset is asserted asynchronously and released through the two flops of the reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ahb_regs.cross_req"]
gated_by = ["u_reset_control.reset_div4"]
reason   = "host request level into the div4 side, two flops cleared by the div4 domain reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_port.cross_ack", "u_reset_control.reset_div4"]
reason = "acknowledge level and core reset state into the host clock, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cross_operation", "u_ahb_regs.cross_address", "u_ahb_regs.cross_write_data", "u_ahb_regs.image_*"]
reason = "held request data and configuration image, stable from before the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_core_port.cross_read_data"]
reason = "held read data, stable from before the acknowledge until the next request"

# ---------------------------------------------------------------- faults

# The allocation rule of release 1.0 put back fails the bench (first in qpsk64).
[[fault]]
patch = "tests/faults/close_rule_reverted.patch"
fails = "bench"

# The common start of release 1.1 put back stops ring_full and random_order.
[[fault]]
patch = "tests/faults/full_ring_start_removed.patch"
fails = "bench"

# The port opened at the end of a core reset, as in release 1.2, fails
# reset_payload and reset_cases.
[[fault]]
patch = "tests/faults/port_hold_removed.patch"
fails = "bench"

# A symbol-buffer macro gate that opens one div2 cycle after its access
# loses every access of the macro.
[[fault]]
patch = "tests/faults/macro_gate_late.patch"
fails = "bench"

