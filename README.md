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

![Routed layout of release 1.1](runs/marietta_dmx.png)

## Status

**Release 1.1 is commit `fdaff71`.** It serves four bands of any mix
of sizes from 64 to 512 points, which release 1.0 did not: a 64-point band
beside larger ones ran dry ([runs/mixed_sizes.rst](runs/mixed_sizes.rst)).
Release 1.1 changes when a symbol buffer's open slot closes, and the
specification states the service rule that follows (every CP at least 16 for
mixed sizes, a source in playing order). The change is a functional ECO on
the routed database of release 1.0: the RTL patch in `eco/` is applied to a
copy, synthesized, and the changed registers' cones are copied into the 1.0
layout and rerouted (4,431 cells added, 11,506 nets rerouted). `make release`
on a clean clone of `fdaff71` rebuilt the 1.0 layout byte for byte, applied
the ECO, wrote the views of both levels and ran the whole sign-off of each
configuration with its release bars: **SIGNOFF PASS** for
`signoff/marietta_dmx.toml` (release 1.0) and for
`signoff/marietta_dmx_eco1.toml` (release 1.1), and every own check passed
or stands listed in `signoff/pending` (run `rel1.1`,
[runs/release_1.1.rst](runs/release_1.1.rst)).

What 1.1 keeps from 1.0: the die and core outline, the 153 pins with their
order and shapes (the 1.1 LEF equals 1.0's), the power grid, the macros and
the clock tree, all held by sign-off's frozen check against the 1.0
database, with the 200 new flops on existing leaf nets as the only
exception. The two div4 scan chains are longer by those flops. `make` still
rebuilds the 1.0 database exactly (release 1.0 is commit `1234884`, tag
`v1.0`).

The figures below come from the whole sign-off run `eco1a` of the 1.1
layout and the project's own checks of it, and the 1.0 column from run
`full5` ([runs/release_1.1.rst](runs/release_1.1.rst),
[runs/release_1.0.rst](runs/release_1.0.rst), [runs/runs.rst](runs/runs.rst)).
Paths and power through the macros rest on their typical-only views and
stated power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | 1.1 (eco1a) | 1.0 (full5) | Result |
|---|---|---|---|---|
| Setup slack, both modes, SS, TT and FF | >= 0 | +43.2 ps (func, SS) | +44.7 ps | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +7.8 ps (shift, FF) | +7.9 ps | met |
| Insertion delay, clk_core, from the port | 350 ps | 346.2 ps (SS) | 341.7 ps | met |
| Insertion delay, clk_div2 and clk_div4, from the port | 420 ps | 360.7 and 355.4 ps (SS) | 360.7 and 346.9 ps | met |
| Skew within each domain | 80 ps | 25.1 ps (clk_div4, SS) | 23.1 ps | met |
| Arrival mismatch at crossing registers and macros, SS | 50 ps (own aim 40) | 19.3 ps | 21.2 ps | met |
| Arrival mismatch at crossing registers and macros, FF | 50 ps (own aim 40) | 14.0 ps | 10.5 ps | met |
| Die area (frozen outline, 269.784 x 170.640 um) | 46,036 um2 | 46,036 um2 | 46,036 um2 | met |
| Static IR drop per rail | 3% | 2.47% | 2.47% | met |
| Converter samples per core cycle (sustained workload) | >= 2.0 | 2.0 | 2.0 | met |
| Mixed sizes (64 beside 3 x 512, and 64/128/256/512), CP 16 | 2.0, no underrun | 2.0, UNDERRUNS 0 in every band | runs dry (UNDERRUNS 1,559 to 1,729) | met in 1.1 |
| Synthesized cells (planned 50,000, FILTER_TAPS = 3) | 100,000 | 53,884 | 52,942 | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| Coverage, lines and branches | 90% | 99.8%, 98.0% | 99.8%, 97.9% | met |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% | met |
| ECO cells added, nets rerouted (own goals) | 5,840, 15,200 | 4,431, 11,506 | - | met |

What stays open: the hand-off models of both releases miss the netlist on
one port check, `pl_valid` setup at func SS, by 2.5 ps on the safe side, and
that miss stands in `signoff/pending` with its cause
([runs/handoff_models.rst](runs/handoff_models.rst)). The service rule rests
on a schedule model and two bench cases rather than a closed derivation. The
cell count is 8% over the planned 50,000, and the power and drop figures rest
on the macros' stated power. The releases' content, known limitations and
every listed weakness are in [doc/release.rst](doc/release.rst).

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
| `make ci` | the landing checks: sign-off's function checks (lock, design, bench, coverage, mutants) of release 1.0 and of the patched copy of 1.1, the flow through global placement with the floorplan check and the early sign-off, and the equivalence proof of the placed netlist |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report (crossings within 40 ps), SLVT share, utilization, scan shift, reset and workload simulations from X |
| `make handoff`, `make handoff-check` | the hand-off views of 1.0 in `build/handoff` and their checks in fresh timer sessions; the model check misses on one port check, listed in `signoff/pending` ([runs/handoff_models.rst](runs/handoff_models.rst)) |
| `make path-record RUN=NAME` | the routed path record of the final layout in `runs/paths_NAME.rst`, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make chain-faults` | the floorplan check on the placed DEF and on damaged copies of its scan chains (a latch taken out or on the wrong clock, two chains crossed, a chain ending on a synchronizer first stage), each of which must fail |
| `make start-states` | every bench run from all-ones and random register start values |
| `make signoff` | from a clean checkout, the 1.0 layout to GDS and the 1.1 ECO on it, the views of both, the whole sign-off of each configuration one after the other, then the own checks of both, the model checks (a miss passes only while `signoff/pending` lists it) and the LEF comparison |
| `make release` | the same with sign-off's release bars |
| `make eco1 eco1-gds eco1-picture` | the release 1.1 ECO: the RTL patch applied to a copy in `build/eco1/src`, that copy synthesized, and its changed registers' cones copied into the 1.0 final layout, placed and routed in `build/eco1/final` |
| `make eco1-checks` | the own checks above on the ECO's netlists |
| `make eco1-handoff`, `make eco1-handoff-check`, `make eco1-lef-compare` | the views of 1.1 in `build/eco1/handoff`, their model check, and the comparison of the 1.1 LEF's outline and pins with 1.0's |
| `make eco1-signoff` | the ECO's whole sign-off (`signoff/marietta_dmx_eco1.toml`) and its own checks |
| `sh tests/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls.
