# Marietta-DMX

Marietta-DMX is the transmit DSP of one optical lane of a fronthaul IM/DD
transceiver. It takes payload bytes on an 8-bit valid/ready stream, maps four
DMT bands to QAM, transforms them in one shared two-path IFFT, replays each
symbol with its cyclic prefix, clips each band, stacks the bands on four
265.625 MHz channels of one real signal with an eight-branch polyphase
synthesis filter bank, and delivers two 8-bit converter samples in every
cycle of the 1.0625 GHz core clock (2.125 GS/s). It is closed flat in ASAP7
as one level, `marietta_dmx`, with on-block div2 and div4 clocks, about
54,000 standard cells and 22 SRAM macros.

![Routed layout of release 1.2](runs/marietta_dmx.png)

## Status

**Release 1.2 is built by main** as a full implementation from the RTL of
release 1.1's function, at the outline, pins and pin order of releases 1.0
and 1.1. It carries the ring close rule of 1.1 in the RTL, starts a band
alone when its ring is full so that no payload order that the port accepts
can stop the block ([runs/start_rule.rst](runs/start_rule.rst)), balances
the eight scan chains with lock-up latches, and holds 53 clusters of spare
cells for metal-only fixes ([doc/release.rst](doc/release.rst),
[runs/layout_1.2.rst](runs/layout_1.2.rst)). `make release` on a
clean clone of `aa37a51` (tag `v1.2`; empty HOME, empty build folder) built
the layout from the RTL byte for byte as run `int1`, wrote and checked its
views and ended **SIGNOFF PASS** with the release bars (30 checks), and
every own check passed, with nothing on the pending list (run `rel1.2`,
[runs/release_1.2.rst](runs/release_1.2.rst)).

Release 1.1 is commit `fdaff71` (tag `v1.1`) and release 1.0 is commit
`1234884` (tag `v1.0`). Each is built from its commit in a worktree of its
own: `git worktree add ../marietta-dmx-1.1 fdaff71`, then `make release
THREADS=8` there, which rebuilds 1.0 and, at 1.1, applies the ECO on it.

What 1.2 keeps from 1.1: the die and core outline, the 153 pins with their
layers, order and shapes, the rows, the macro places and the power grid.
`make lef-compare` holds the hand-off LEF to the 1.1 abstract and `make
frame-compare` the final DEF to the 1.1 frame, both kept in `tests/fixtures`.
The netlist, the chains and every view are new.

The figures below come from the whole sign-off run `int2` (commit
`1c8aa92`) of the layout of run `int1`, which the release run `rel1.2`
(commit `aa37a51`) rebuilt byte for byte and repeated within the record
bound, and from the project's own checks of that layout in `rel1.2`; the
1.1 column is from run `eco1a`
([runs/runs.rst](runs/runs.rst), [runs/release_1.1.rst](runs/release_1.1.rst)).
Paths and power through the macros rest on their typical-only views and
stated power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | 1.2 (int2) | 1.1 (eco1a) | Result |
|---|---|---|---|---|
| Setup slack, both modes, SS, TT and FF | >= 0 | +57.3 ps (func, SS) | +43.2 ps | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +7.8 ps (shift, FF) | +7.8 ps | met |
| Insertion delay, clk_core, from the port (latest register, SS) | 350 ps | 329.6 ps | 346.2 ps | met |
| Insertion delay, clk_div2 and clk_div4, from the port (latest, SS) | 420 ps | 345.9 and 339.5 ps | 360.7 and 355.4 ps | met |
| Skew within each domain | 80 ps | 27.5 ps (clk_div4, SS) | 25.1 ps | met |
| Arrival mismatch at crossing registers and macros, SS | 50 ps (own aim 40) | 19.3 ps | 19.3 ps | met |
| Arrival mismatch at crossing registers and macros, FF | 50 ps (own aim 40) | 14.9 ps | 14.0 ps | met |
| Clock slew at register clock pins, TT (sign-off); SS and FF (own) | 60 ps | 28.4 ps; 38.9 and 24.3 ps | 59.1 ps (TT) | met |
| Die area (outline of 1.0 and 1.1, 269.784 x 170.640 um) | 46,036 um2 | 46,036 um2 | 46,036 um2 | met |
| Static IR drop per rail | 3% | 2.47% | 2.47% | met |
| Converter samples per core cycle (sustained workload) | >= 2.0 | 2.0 | 2.0 | met |
| Mixed sizes (64 beside 3 x 512, and 64/128/256/512), CP 16 | 2.0, no underrun | 2.0, UNDERRUNS 0 in every band | 2.0, UNDERRUNS 0 | met |
| Symbols in any order (runs `ring_full`, `random_order`) | no stop, every symbol played, every zero counted | all played, zeros equal UNDERRUNS | stops (ring_full at core cycle 1,513 with 0 symbols played) | met in 1.2 |
| Scan load time per pattern (longest chain at 10 ns) | shortest, chains within 1% | 1,589 cycles, 15.89 us | 2,245 cycles, 22.45 us | met |
| Spare cells (own plan 1 to 2% of the cells) | 1 to 2% | 848 in 53 clusters, 1.36% of 62,447 cells, 109.7 um2, 0.25 points of 54.3% utilization | none | met |
| Synthesized cells (planned 50,000, FILTER_TAPS = 3), function only | 100,000 | 54,149 | 53,884 | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| Coverage, lines and branches | 90% | 99.8%, 98.0% | 99.8%, 98.0% | met |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% | met |

What stays open: the service rule of the specification (section 4.4.10)
rests on a schedule model and bench cases rather than a closed derivation,
and a band that is enabled but never sent a symbol keeps the symbols of the
other bands in their rings until those rings fill (design review S4, no
run covers it). The cell count is 8% over the planned 50,000, and the power
and drop figures rest on the macros' stated power. Hold in shift mode at FF
is +7.8 ps on a scan input. The release's content, known limitations and
every listed weakness are in [doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, fixtures of release 1.1, faults, unit testbenches, scan shift, reset, netlist and start-state simulations |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, pin plan, power grid, placement, scan, spare cells, clock tree, routing, ECO and GDS scripts |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan with chains and spares, spare report, frame and LEF comparison, routed path record) |
| signoff/ | sign-off configuration and locked limits (a pending list stands here only while something is open) |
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
| `make ci` | the landing checks: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with the floorplan check (chains, spares) and the frame comparison, the early sign-off, and the equivalence proof of the placed netlist |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report (crossings within 40 ps, clock slew at SS and FF), SLVT share, utilization, scan shift, reset and workload simulations from X |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their checks in fresh timer sessions |
| `make lef-compare`, `make frame-compare` | the hand-off LEF against the 1.1 abstract, and the final DEF's die, rows, macros and power grid against the 1.1 frame |
| `make pin-plan`, `make lef-reference REFERENCE_SOURCE=...` | the generators of `flow/pin_plan.tsv` and of the 1.1 abstract in `tests/fixtures` |
| `python3 scripts/spare_report.py --def build/final/marietta_dmx.def --spares build/place/spares.rpt` | the spare cells' count, area and share, and their checks on the final layout |
| `make path-record RUN=NAME` | the routed path record of the final layout in `runs/paths_NAME.rst`, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make signoff` | from a clean checkout, the layout to GDS, its views, the whole sign-off, then the own checks, the model checks and the LEF and frame comparisons |
| `make release` | the same with sign-off's release bars |
| `sh tests/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls.
