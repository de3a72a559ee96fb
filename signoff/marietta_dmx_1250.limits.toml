# Marietta-DMX transmit multiplexer, one lane: limits of the 1.25 GHz speed grade
# SS 0.63 V 100 C for setup, FF for hold, 5% OCV (the kit's default corners)
# Same block, outline and pins as the 1.0625 GHz grade. Figures given in ps
# or ns keep their value: the converter budget comes from a wire across the
# die and the uncertainty from the lane PLL, neither of which shrinks with
# the period. Stated macro power scales with the clock (1.25 / 1.0625).

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw.fakeram_256x64     = 2.95  # 256x64 single-port macros, 2.5 mW scaled to 1.25 GHz
macro_mw.fakeregfile_128x64 = 1.77  # 1R1W macros, 1.5 mW scaled to 1.25 GHz
macro_mw.fakeregfile_64x64  = 1.77

# ---------------------------------------------------------------- clocks
# setup uncertainty of the 1.0625 GHz grade kept in ps (3.5% of each
# period here), hold uncertainty 8 ps

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.8                # 1.25 GHz
uncertainty_ns = [0.008, 0.028236]

[[timing.clock]]
name           = ["clk_div2"]
modes          = ["func"]
period_ns      = 1.6                # 625 MHz, on-block divider
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name           = ["clk_div4"]
modes          = ["func"]
period_ns      = 3.2                # 312.5 MHz, on-block divider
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
name      = ["dac_*"]               # converter, east edge, core clock; 188 ps left inside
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
figure = "die_area_um2"             # the outline of the 1.0625 GHz grade
max    = 46036
