# Marietta-DMX

Marietta-DMX is the transmit DSP of one optical lane of a fronthaul IM/DD
transceiver. It takes payload bytes on an 8-bit valid/ready stream, maps four
DMT bands to QAM, transforms them in one shared two-path IFFT, replays each
symbol with its cyclic prefix, clips each band, stacks the bands on four
265.625 MHz channels of one real signal with an eight-branch polyphase
synthesis filter bank, and delivers two 8-bit converter samples in every
cycle of the 1.0625 GHz core clock (2.125 GS/s). It is closed flat in ASAP7
as one level, `marietta_dmx`, with on-block div2 and div4 clocks, about
53,000 standard cells and 22 SRAM macros.

![Routed layout](runs/marietta_dmx.png)

## Status

The figures below come from the whole sign-off run `full2` and the project's
own checks on the layout built from commit `acc668a`, recorded in
[runs/runs.rst](runs/runs.rst). The design is **not signed off**: the run
ended SIGNOFF OPEN, with the items of [signoff/pending](signoff/pending)
open.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | Measured | Result |
|---|---|---|---|
| Setup slack, every mode and corner | >= 0 | +29.9 ps (clk_div2 at SS) | met |
| Hold slack, every mode and corner | >= 0 | +9.2 ps (FF) | met |
| Insertion delay, clk_core, from the port | 350 ps | 346.2 ps (SS) | met |
| Insertion delay, clk_div2 and clk_div4, from the port | 420 ps | 387.2 / 348.0 ps (SS) | met |
| Skew within each domain | 80 ps | 65.2 ps (clk_div2, SS) | met |
| Arrival mismatch at crossing flops, SS and FF | 50 ps | 56.5 ps (div4 to div2 at the band 0 buffer macros, SS) | **missed** |
| SLVT share of cells | 35% | 2.4% | met |
| Utilization at first placement | 52% | 52.4% | met |
| Static IR drop per rail | 3% | see runs/signoff_full2.rst | see record |
| Converter samples per core cycle (sustained workload) | >= 2.0 | 2.0 | met |
| Cell count (planned 50,000, FILTER_TAPS = 3) | 100,000 ceiling | 52,942 synthesized | met |
| Router markers, DRC, LVS | 0 | see runs/signoff_full2.rst | see record |

What is closed: the RTL of every unit and its testbench, the reference
model, constraints for both modes, synthesis, floorplan, power grid, scan,
clock trees, routing, GDS, and the sign-off groups listed as passing in the
run record. What is open is listed in [signoff/pending](signoff/pending) and
in the run record, with its figure and cause. RTL freeze is not declared.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, unit testbenches, scan shift and reset simulations |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| scripts/ | the project's own checks (clock report, SLVT share, utilization, floorplan) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records, layout picture |
| tools/ | command lines and scripts of the EDA tools, with their versions |

## Tools

The flow needs the machine's `signoff` command, which is the project's
sign-off, and the EDA tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), OpenROAD, OpenSTA,
Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Python 3 with NumPy runs the model.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with the floorplan check and the early sign-off, and the equivalence proof of the placed netlist |
| `make finish gds picture` | the layout from RTL to GDS in `build/` |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off and the own checks |
| `sh tests/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls.
