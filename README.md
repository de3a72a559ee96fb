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

![Routed layout of release 1.3](runs/marietta_dmx.png)

## Status

**Release 1.3 is built by main** as a metal-only ECO on the signed-off
layout of release 1.2. After a core reset the payload port now stays closed
until the first configuration copy has loaded the band enables, so a
source may send from the first cycle after the reset and loses no symbol.
In 1.2 the port opened before that copy and a symbol could be dropped
([runs/reset_port.rst](runs/reset_port.rst), design review section 5). The
RTL change is `eco/port_hold.patch`, which make applies to a copy of the
1.2 RTL. Five spare cells of the 1.2 layout implement it, eleven nets are
routed on M2 to M4, and no cell is added, removed, moved or resized. The
GDS comparison with 1.2 finds the masks V1, M2, V2, M3, V3 and M4 changed
and every base layer, M1 and every layer from V4 up equal
([runs/eco_1.3.rst](runs/eco_1.3.rst), [doc/release.rst](doc/release.rst)).

Release 1.3 is commit `bd7de62` (tag `v1.3`). `make release` on a clean
clone of it (empty HOME, empty build folder) ran in 62.5 minutes, rebuilt
the 1.2 layout of run `int1` and the ECO layout of run `eco2b` byte for
byte, and ended **SIGNOFF PASS** with the release bars for both
configurations (30 and 31 checks); every own check of both layouts, the
model checks of both sets of views, the LEF, frame and GDS comparisons and
the spare check of the ECO passed, with nothing on the pending list (run
`rel1.3`, [runs/release_1.3.rst](runs/release_1.3.rst)).

`make release` first rebuilds release 1.2 from the RTL in `rtl/`, then
applies the ECO on its final database in `build/eco2`, writes the views of
both and runs the whole sign-off of each configuration
(`signoff/marietta_dmx.toml` for 1.2, `signoff/marietta_dmx_eco2.toml` for
1.3, whose `[frozen]` table keeps the base layers, pins, pin order, outline,
clock trees and every layer from V4 up of the 1.2 final DEF).

Release 1.2 is commit `aa37a51` (tag `v1.2`), release 1.1 commit `fdaff71`
(tag `v1.1`) and release 1.0 commit `1234884` (tag `v1.0`). Each is built
from its commit in a worktree of its own: `git worktree add
../marietta-dmx-1.2 aa37a51`, then `make release THREADS=8` there. At 1.1
this rebuilds 1.0 and applies the 1.1 ECO on it.

The 1.3 figures below come from the whole sign-off run `eco2b` (commit
`ec4e609`, before its goals were set to the final mapping) of the ECO
layout, which the release run `rel1.3` (commit `bd7de62`) rebuilt byte for
byte and repeated within the record bound, and from the project's own
checks of that layout in `rel1.3`; the 1.2 column is from runs `int2` and
`rel1.2` ([runs/runs.rst](runs/runs.rst)). Paths
and power through the macros rest on their typical-only views and stated
power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | 1.3 (eco2b, rel1.3) | 1.2 (int2, rel1.2) | Result |
|---|---|---|---|---|
| Setup slack, both modes, SS, TT and FF | >= 0 | +57.3 ps (func, SS) | +57.3 ps | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +7.6 ps (shift, FF) | +7.8 ps | met |
| New clk_div4 to clk_core path, spare flop to `pl_ready` | >= 0 | +440.4 ps (SS) | none | met |
| Insertion delay, clk_core, from the port (latest register, SS) | 350 ps | 329.6 ps | 329.6 ps | met |
| Insertion delay, clk_div2 and clk_div4, from the port (latest, SS) | 420 ps | 345.9 and 339.5 ps | 345.9 and 339.5 ps | met |
| Skew within each domain | 80 ps | 27.5 ps (clk_div4, SS) | 27.5 ps | met |
| Arrival mismatch at crossing registers and macros, SS | 50 ps (own aim 40) | 19.3 ps | 19.3 ps | met |
| Arrival mismatch at crossing registers and macros, FF | 50 ps (own aim 40) | 14.9 ps | 14.9 ps | met |
| Clock slew at register clock pins, TT (sign-off); SS and FF (own) | 60 ps | 28.4 ps; 38.9 and 24.3 ps | 28.4 ps; 38.9 and 24.3 ps | met |
| Die area (outline of 1.0 to 1.2, 269.784 x 170.640 um) | 46,036 um2 | 46,036 um2 | 46,036 um2 | met |
| Static IR drop per rail | 3% | 2.47% | 2.47% | met |
| Converter samples per core cycle (sustained workload) | >= 2.0 | 2.0 | 2.0 | met |
| Payload sent from the first core cycle after a core reset (run `reset_payload`) | no symbol lost | every symbol played, DROPS 0 | first symbol of band 0 dropped after 3 of 8 resets | met in 1.3 |
| Symbols in any order, a silent band (runs `ring_full`, `random_order`, `silent_band`) | no stop, every symbol played | all played | all played | met |
| Masks changed against 1.2 (GDS comparison by layer) | fewest the mapping needs | 6: V1, M2, V2, M3, V3, M4 | all (new layout) | met |
| Spares used, cells added, removed, moved or resized | plan: 5, and 0 | 5, and 0 | none used | met |
| Nets rerouted against the 1.2 layout | plan: 11 | 11 | - | met |
| Scan load time per pattern (longest chain at 10 ns) | chains within 1% | 1,589 cycles, 15.89 us | 1,589 cycles | met |
| Synthesized cells (planned 50,000), function only | 100,000 | 54,149 (the 1.2 netlist) | 54,149 | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| Coverage, lines and branches | 90% | 99.8%, 98.0% | 99.8%, 98.0% | met |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% | met |

What stays open: the team's equivalence tool gives no answer on the ECO's
final netlist (sign-off's equiv and rtl checks prove it, and stand in),
the bench's bound on the rise of `pl_ready` leaves 5 to 12 ns of slack, a
second core reset before the first copy is covered by the model only, and
with `hresetn` held low for good after a core reset the port stays closed
(design review H3). The service rule of the specification (section 4.4.10)
rests on a schedule model and bench cases rather than a closed derivation.
The cell count is 8% over the planned 50,000, and the power and drop
figures rest on the macros' stated power. Hold in shift mode at FF is
+7.6 ps on a scan input. The content, known limitations and every listed
weakness of each release are in [doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, fixtures of release 1.1, faults, unit testbenches, scan shift, reset, netlist and start-state simulations, macro access probe, spare, chain and GDS comparison fault runs |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, pin plan, power grid, placement, scan, spare cells, clock tree, routing, ECO and GDS scripts, and the spare rewiring of the 1.3 ECO |
| eco/ | the RTL patch of release 1.3, its make include and its design file for sign-off |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan with chains and spares and the ECO's spare listing, spare report, frame, LEF and GDS comparison, routed path record, paths of the ECO, power breakdown) and the DEF splice of the ECO |
| signoff/ | sign-off configurations of 1.2 and of the 1.3 ECO, and the locked limits (a pending list stands here only while something is open) |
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
| `make ci` | the landing checks: sign-off's function checks (lock, design, bench, coverage, mutants) and the bench on the patched 1.3 copy, the flow through global placement with the floorplan check (chains, spares) and the frame comparison, the early sign-off, the equivalence proof of the placed netlist, the chain fault run, then the 1.2 layout finished and the 1.3 ECO applied, its DEF held to the ECO's spare listing, and the spare fault run |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report (crossings within 40 ps, clock slew at SS and FF), SLVT share, utilization, scan shift, reset and workload simulations from X |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their checks in fresh timer sessions |
| `make lef-compare`, `make frame-compare` | the hand-off LEF against the 1.1 abstract, and the final DEF's die, rows, macros and power grid against the 1.1 frame |
| `make pin-plan`, `make lef-reference REFERENCE_SOURCE=...` | the generators of `flow/pin_plan.tsv` and of the 1.1 abstract in `tests/fixtures` |
| `python3 scripts/spare_report.py --def build/final/marietta_dmx.def --spares build/place/spares.rpt` | the spare cells' count, area and share, and their checks on the final layout |
| `make path-record RUN=NAME` | the routed path record of the final layout in `runs/paths_NAME.rst`, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make macro-access`, `python3 scripts/power_breakdown.py --run build/signoff/NAME --access build/power/macro_access.tsv` | the clock edges and enables of every macro clock pin in the workload window, and a sign-off power result by part, unit and macro with the savings of clock gates (runs/power_plan.rst) |
| `make signoff` | from a clean checkout, the layout to GDS, its views, the whole sign-off, then the own checks, the model checks and the LEF and frame comparisons |
| `make release` | the same with sign-off's release bars |
| `make eco2`, `make eco2-gds eco2-picture` | the 1.3 ECO on the 1.2 final database, in `build/eco2` |
| `make eco2-checks`, `make eco2-handoff eco2-handoff-check eco2-lef-compare`, `make eco2-floorplan`, `make eco2-paths` | the own checks, views and spare check of the ECO layout, and the paths through its spares |
| `make gds-compare GDS_CHANGED=build/eco2/final/marietta_dmx.gds GDS_ALLOWED="V1 M2 V2 M3 V3 M4"`, `make gds-compare-faults` | the 1.3 GDS against 1.2 layer by layer, and the comparison on damaged copies |
| `BENCH_RTL=build/eco2/src/rtl sh tests/run_bench.sh` | every testbench run in Verilator on the patched 1.3 copy (made by `make eco2-rtl`) |
| `sh tests/run_bench.sh` | every testbench run on the 1.2 RTL in `rtl/`, where `reset_payload` and `reset_cases` fail as recorded in runs/reset_port.rst, since they test the 1.3 rule |

The test command is `make ci`, which `.ci/run` calls.
