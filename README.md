# Marietta-DMX

Marietta-DMX is the transmit DSP of one optical lane of a fronthaul IM/DD
transceiver. It takes payload bytes on an 8-bit valid/ready stream, maps four
DMT bands to QAM, transforms them in one shared two-path IFFT, replays each
symbol with its cyclic prefix, clips each band, stacks the bands on four
channels of one real signal with an eight-branch polyphase synthesis filter
bank, and delivers two 8-bit converter samples in every cycle of the core
clock. It comes in two speed grades from one layout: 1.0625 GHz (2.125 GS/s,
265.625 MHz channels) and 1.25 GHz (2.5 GS/s, 312.5 MHz channels). It is
closed flat in ASAP7 as one level, `marietta_dmx`, with on-block div2 and div4
clocks, about 55,000 standard cells and 22 SRAM macros.

![Routed layout of release 1.5](runs/marietta_dmx.png)

## Status

**Release 1.5 is built by main.** It adds a 1.25 GHz speed grade to the
block of release 1.4 and signs off one layout at both grades, with the
function, RTL, testbench, outline, pins, pin order and LEF (still equal to
the 1.1 abstract) of release 1.4. The headroom plan
([runs/headroom_1.5.rst](runs/headroom_1.5.rst)) found no cone that needs an
RTL change: the IFFT carry chains that missed by up to 204 ps at 1.25 GHz on
the 1.4 layout meet once synthesis is given the new grade's constraints, so
every latency and pipeline depth stays. Synthesis and layout are closed with
the 1.25 GHz constraints, which `scripts/grade_files.py` writes from those of
the 1.0625 GHz grade. The port registers hang on clock branches of their
own, the converter inputs' branch arrives before the mean clock at both
corners so that the 188 ps left inside the block hold their setup and hold,
the IFFT clock gate stands at the tree root, and the clock branches are
balanced again on routed wires (doc/floorplan.rst section 2.4,
[runs/layout_1.5.rst](runs/layout_1.5.rst)). The change was reviewed before
the layout was settled (design review section 7). The hand-off views of
both grades meet every port check, which removes the two model misses of
1.4, and the IFFT line macro clock slew fell from 77.3 to 41.2 ps.

Release 1.5 is commit `7b23ace` (tag `v1.5`). `make release` on a clean
clone of it (empty HOME, empty build folder) ran in 64.4 minutes, rebuilt
the layout of build `b12` byte for byte (final DEF `d5fed525c8e4`) and ended
**SIGNOFF PASS** with the release bars at both grades (30 checks each;
goals `power_mw` at most 104.0 and 88.0 mW and `cell_area_um2` at most
10,100 met; record 19/19 each). Every own check passed at both grades, and
the hand-off views of both grades met every port check (run `rel1.5`,
[runs/release_1.5.rst](runs/release_1.5.rst)). CI passed on commit
`5b64e05` in 22.5 minutes.

Release 1.4 is commit `7b4769d` (tag `v1.4`), release 1.3 commit `bd7de62`
(tag `v1.3`), release 1.2 commit `aa37a51` (tag `v1.2`), release 1.1 commit
`fdaff71` (tag `v1.1`) and release 1.0 commit `1234884` (tag `v1.0`). Each
is built from its commit in a worktree of its own: `git worktree add
../marietta-dmx-1.4 7b4769d`, then `make release THREADS=8` there. At 1.3
this rebuilds 1.2 and applies the 1.3 ECO on it, and at 1.1 it rebuilds 1.0
and applies the 1.1 ECO.

The figures below come from the whole sign-off runs `sig1250` and `sig1062`
of build `b12` (commit `275704a` holds its scripts; `sig1062` ran on `b13`,
its rebuild, whose final DEF is equal) and from the project's own checks and
path records of that layout ([runs/paths_b12_1250.rst](runs/paths_b12_1250.rst),
[runs/paths_b12_1062.rst](runs/paths_b12_1062.rst)). The 1.4 column is from
runs `sig5` and `rel1.4`. Paths and power through the macros rest on their
typical-only views and stated power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | 1.25 GHz (sig1250, b12) | 1.0625 GHz (sig1062, b12) | 1.4 at 1.0625 GHz (sig5) | Result |
|---|---|---|---|---|---|
| Setup slack, both modes, SS, TT and FF | >= 0 | +1.2 ps (func, SS) | +142.3 ps | +54.8 ps | met |
| Setup slack at SS, clk_core (path record) | >= 0 | +0.4 ps (converter inputs) | +141.5 ps | - | met |
| Setup slack at SS, clk_div2 | >= 0 | +47.8 ps (IFFT stage 6) | +309.8 ps | - | met |
| Setup slack at SS, clk_div4 | >= 0 | +187.0 ps | +257.6 ps | - | met |
| Setup slack at SS, hclk | >= 0 | +1,094.7 ps | +1,094.7 ps | - | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +10.2 ps (func, FF) | +10.2 ps | +14.8 ps | met |
| Power on the sustained workload (`power_mw`, TT) | goal 104.0 / 88.0 mW | 101.2 mW | 86.3 mW | 86.0 mW | met |
| of which macros (stated power and views) | - | 78.2 mW | 66.7 mW | 66.8 mW | - |
| Static IR drop, worst rail (VSS) | 3% | 2.89% | 2.46% | 2.46% | met |
| Cell area (`cell_area_um2`) | goal 10,100 um2 | 9,925.5 um2 | 9,925.5 um2 | 9,883.6 um2 | met |
| Cells, synthesized and placed (logic, with taps and spares) | 100,000 | 55,123 and 61,143 | same | 54,784 | met |
| Insertion delay, clk_core, from the port (latest register, SS) | 350 ps | 325.3 ps | same | 310.2 ps | met |
| Insertion delay, clk_div2 and clk_div4 (latest, SS) | 420 ps | 356.5 and 344.4 ps | same | 335.7 and 335.3 ps | met |
| Skew within each domain (SS) | 80 ps | 37.7 ps (clk_div2) | same | 35.1 ps | met |
| Arrival mismatch at crossings and macro gate enables, SS and FF | 50 ps (own aim 40) | 35.7 and 30.0 ps | same | 37.3 and 18.2 ps | met |
| Clock slew at register clock pins, TT (sign-off); SS and FF (own) | 60 ps | 27.7 ps; 37.9 and 23.7 ps | same | 27.6 ps; 38.1 and 23.9 ps | met |
| Clock slew at macro clock pins, gated and IFFT line, SS | 60 ps | 41.6 and 41.2 ps | same | 41.8 and 77.3 ps | met |
| SLVT share of cells | 35% | 4.1% | same | 3.7% | met |
| Die area (outline of 1.0 to 1.4, 269.784 x 170.640 um) | 46,036 um2 | 46,036 um2 | same | 46,036 um2 | met |
| Converter samples per core cycle (workload, RTL and netlist) | >= 2.0 | 2.0 at 0.8 ns | 2.0 at 0.941 ns | 2.0 | met |
| Scan chains within 1% (longest chain at 10 ns) | 1,604.6 flops | 1,589, 15.89 us | same | 1,589 | met |
| Spare cells of the 1.2 plan | 53 clusters | 53 clusters | same | 53 | met |
| Hand-off model checks (8 cases of both grades) | 0 misses | 0 | 0 | 2 (listed) | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | same | 0, 0, pass | met |

What stays open or weak: the converter inputs keep only 1.2 ps of setup
at SS at 1.25 GHz in sign-off (0.4 ps in the path record). Their window
between the 612 ps budget and a hold check from 0 ps is about 30 ps at that
grade, and the layout places it; any change of the layout must be judged
there first. At 0.8 ns the testbench's hclk is exactly five core periods, so
its phase against the core clock no longer drifts through every offset. The
bound of 37 core cycles on `pl_ready` after a core reset at 1.25 GHz is
derived and not simulated. Mutant 107 (a symbol-buffer gate enable stuck
open) survives the draw and is caught by the project's macro gate check. The
capture cycle of scan test is not simulated, the service rule of the
specification (section 4.4.10) rests on a schedule model and bench cases,
the cell count is 10% over the planned 50,000, and the power and drop
figures rest on the macros' stated power. The content, known limitations
and every listed weakness of each release are in
[doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, fixtures of release 1.1, faults, unit testbenches, scan shift, reset, netlist and start-state simulations, macro access and macro gate probes, spare, chain, gate and hold-class fault runs |
| constraints/ | SDC of the `func` mode at each grade (`marietta_dmx_1250.func.sdc` written by `scripts/grade_files.py`) and of the `shift` mode |
| flow/ | floorplan, pin plan, power grid, placement, scan, spare cells, clock tree with the macro gates and the host test delay, routing, ECO and GDS scripts |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan with chains and spares and an ECO's spare listing, spare report, frame and LEF comparison, routed path record, power breakdown, hold buffers by class and hold timing against one-corner timing) |
| signoff/ | the sign-off configuration of each grade over one shared file, and the locked limits of both grades (a pending list stands here only while something is open) |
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
| `make ci` | the landing checks: the grade files, sign-off's function checks (lock, design, bench, coverage, mutants at 1.0625 GHz; lock, design, bench at 1.25 GHz), the macro clock gate check and its fault run, the flow through global placement with the floorplan check (chains, spares) and the frame comparison, the early sign-off of both grades, the equivalence proof of the placed netlist, the chain fault run, then the layout finished, the spare fault run and the shift data pin check with its fault run |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report at both grades (crossings with macro gate enables within 40 ps, clock slew of registers and gated macro pins at SS and FF), SLVT share, utilization, scan shift, reset simulations and the workload from X at 0.941176 and 0.8 ns, and the shift data pins of the converter inputs |
| `make macro-gates`, `make macro-gates-faults` | every gated macro clock pin clocked only with its port enabled and at every enabled edge, on five bench runs, and the check on three damaged RTL copies |
| `make hold-classes`, `make hold-classes-fault`, `make hold-compare` | the hold buffers of a database by class, the count on a damaged database, and the flow's hold slack against one-corner timing (`HOLD_DB`, `HOLD_SIGNOFF_DIR`) |
| `make handoff`, `make handoff-check` | the hand-off views of both grades in `build/handoff` and their checks in fresh timer sessions |
| `make grade-files`, `make grade-check` | the 1.25 GHz constraints and `design_1250.json` written from those of the 1.0625 GHz grade, and the check that the committed ones are current |
| `make shift-data-pins`, `make shift-data-pins-fault` | the proof behind the shift mode's false path: every converter input reaches only scan flop data pins under `scan_en`; and the check with the core reset port added, which must fail |
| `make lef-compare`, `make frame-compare` | the hand-off LEF against the 1.1 abstract, and the final DEF's die, rows, macros and power grid against the 1.1 frame |
| `make pin-plan`, `make lef-reference REFERENCE_SOURCE=...` | the generators of `flow/pin_plan.tsv` and of the 1.1 abstract in `tests/fixtures` |
| `python3 scripts/spare_report.py --def build/final/marietta_dmx.def --spares build/place/spares.rpt` | the spare cells' count, area and share, and their checks on the final layout |
| `make path-record RUN=NAME GRADE=1250` | the routed path record of the final layout at a grade (1062 or 1250) in `runs/paths_NAME_GRADE.rst`, with endpoints by group, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make macro-access`, `python3 scripts/power_breakdown.py --run build/signoff/NAME --access build/power/macro_access.tsv` | the clock edges and enables of every macro clock pin in the workload window, and a sign-off power result by part, unit and macro with the savings of clock gates (runs/power_plan.rst) |
| `make signoff` | from a clean checkout, the layout to GDS, its views, the whole sign-off of each grade (`signoff/marietta_dmx.toml`, `signoff/marietta_dmx_1250.toml`), then the own checks, the model checks and the LEF and frame comparisons |
| `make release` | the same with sign-off's release bars |
| `sh tests/run_bench.sh` | every testbench run in Verilator on the RTL in `rtl/` (`BENCH_RTL` names another folder) |

The test command is `make ci`, which `.ci/run` calls.
