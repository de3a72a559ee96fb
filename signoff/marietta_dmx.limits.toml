# Marietta-DMX transmit multiplexer, one lane: limits of the specification
# SS 0.63 V 100 C for setup, FF for hold, 5% OCV (the kit's default corners)

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw.fakeram_256x64     = 2.5   # 256x64 single-port macros
macro_mw.fakeregfile_128x64 = 1.5   # 1R1W macros
macro_mw.fakeregfile_64x64  = 1.5

# ---------------------------------------------------------------- clocks
# setup uncertainty 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.941176           # 1.0625 GHz
uncertainty_ns = [0.008, 0.028236]

[[timing.clock]]
name           = ["clk_div2"]
modes          = ["func"]
period_ns      = 1.882353           # 531.25 MHz, on-block divider
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name           = ["clk_div4"]
modes          = ["func"]
period_ns      = 3.764706           # 265.625 MHz, on-block divider
uncertainty_ns = [0.008, 0.112942]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 4.0                # 250 MHz, asynchronous
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- port budgets

[[timing.port]]
name      = ["dac_*"]               # converter, east edge, core clock
modes     = ["func"]
input_ns  = [0.0, 0.612]
output_ns = [0.0, 0.612]
against   = "mean"

[[timing.port]]
name      = ["pl_*"]                # payload, west edge, core clock
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]
against   = "mean"

[[timing.port]]
name      = ["ahb_*"]               # AHB-Lite, north edge, hclk
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
against   = "mean"

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_samples_per_cycle"  # sustained workload, converter samples per core cycle
min    = 2.0

[[goal]]
figure = "die_area_um2"             # outline of 52% starting utilization, 1.6:1, pin margin included
max    = 46036
