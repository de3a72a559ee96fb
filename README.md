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

**Release 1.0 is commit `1234884`.** `make release` on a clean clone of it
rebuilt the layout from the RTL frozen at commit `93469dc`, wrote the
hand-off views and ran the whole sign-off with its release bars, which ended
**SIGNOFF PASS** with nothing open, and the project's own checks passed
([runs/release_1.0.rst](runs/release_1.0.rst)). The layout is that of run
`full5`, and the figures below come from run `full5` and its own checks,
which the release run repeated exactly
([runs/signoff_full5.rst](runs/signoff_full5.rst),
[runs/clock_balance.rst](runs/clock_balance.rst),
[runs/runs.rst](runs/runs.rst)). Paths and power through the macros rest on
their typical-only views and stated power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | Measured | Result |
|---|---|---|---|
| Setup slack, both modes, SS, TT and FF | >= 0 | +44.7 ps (func, SS) | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +7.9 ps (shift, FF) | met |
| Insertion delay, clk_core, from the port | 350 ps | 341.7 ps (SS) | met |
| Insertion delay, clk_div2 and clk_div4, from the port | 420 ps | 360.7 and 346.9 ps (SS) | met |
| Skew within each domain | 80 ps | 23.1 ps (clk_div2, SS) | met |
| Arrival mismatch at crossing registers and macros, SS | 50 ps (own aim 40) | 21.2 ps | met |
| Arrival mismatch at crossing registers and macros, FF | 50 ps (own aim 40) | 10.5 ps | met |
| Die area (frozen outline, 269.784 x 170.640 um) | 46,036 um2 | 46,036 um2 | met |
| SLVT share of cells | 35% | 2.9% | met |
| Utilization at first placement | 52% | 52.4% | met |
| Static IR drop per rail | 3% | 2.47% | met |
| Converter samples per core cycle (sustained workload) | >= 2.0 | 2.0 | met |
| Synthesized cells (planned 50,000, FILTER_TAPS = 3) | 100,000 | 52,942 | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | met |
| Coverage, lines and branches | 90% | 99.8%, 97.9% | met |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | met |

What stays open: the cell count is 6% over the planned 50,000 even at the
smallest accepted FILTER_TAPS (runs/synthesis_counts.rst), and the power and
drop figures rest on the macros' stated power. The release's content, its
known limitations and every listed weakness are in
[doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, unit testbenches, scan shift, reset, netlist and start-state simulations |
| constraints/ | SDC of the `func` and `shift` modes |
| eco/ | RTL patch of the release 1.1 ECO, its make targets and the design file of its sign-off |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan, routed path record) |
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
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report (crossings within 40 ps), SLVT share, utilization, scan shift, reset and workload simulations from X |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their checks in fresh timer sessions; the model check fails on 12 listed port checks ([runs/handoff_models.rst](runs/handoff_models.rst)) |
| `make path-record RUN=NAME` | the routed path record of the final layout in `runs/paths_NAME.rst`, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off and the own checks |
| `make release` | the same with sign-off's release bars |
| `make eco1 eco1-gds eco1-picture` | the release 1.1 ECO: the RTL patch applied to a copy in `build/eco1/src`, that copy synthesized, and its changed registers' cones copied into the 1.0 final layout, placed and routed in `build/eco1/final` |
| `make eco1-checks` | the own checks above on the ECO's netlists |
| `make eco1-signoff` | the ECO's whole sign-off (`signoff/marietta_dmx_eco1.toml`) and its own checks |
| `sh tests/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls.
