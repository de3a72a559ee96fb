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

![Routed layout of release 1.6](runs/marietta_dmx.png)

## Status

**Release 1.6 is built by main.** It places the block of release 1.5 on an
outline sized for 64% utilization at the first placement, for the smaller
slot that the chip's floorplan now gives each lane: a die of 243.81 by
155.52 um (37,917 um2, from 46,036 um2), with the function, RTL, testbench,
pin names, sides, layers and order of release 1.5, signed off at both
grades from one layout. The area plan ([runs/area_1.6.rst](runs/area_1.6.rst))
derived the core, macro rows (10 um channels, the FIFO channel at 20 um),
pin regions and power grid (macro M5 straps at 2.70 um) before the layout,
and chose between two candidate floorplans at placement and global route.
The floorplan was reviewed before the final layout (design review section
8). The layout runs ([runs/layout_1.6.rst](runs/layout_1.6.rst)) added a
converter-input window step and a two-round clock branch trim to the ECO
stage, and put every read data input's port buffer at its pin. The host
crossing and the `pl_ready` bound after a core reset are now simulated at
0.8 ns at every hclk phase ([runs/host_phases.rst](runs/host_phases.rst)).

Release 1.6 is commit `2259576` (tag `v1.6`). `make release` on a clean
clone of it (empty HOME, empty build folder) ran in 55.7 minutes, rebuilt
the layout of run `e1` byte for byte (final DEF `c44a9ba7b504`) and ended
**SIGNOFF PASS** with the release bars at both grades (30 checks each;
goals `die_area_um2` at most 39,000, `cell_area_um2` at most 10,100 and
`power_mw` at most 104.0 and 88.0 mW met; record 19/19 each). Every own
check passed at both grades, the hand-off views of both grades met every
port check, and the abstract check found the 1.5 pins in the same order on
the new outline (run `rel1.6`, [runs/release_1.6.rst](runs/release_1.6.rst)).
CI (`.ci/run`, clean clone of `2259576`, empty HOME, timed alone) passed in
12.9 minutes.

Release 1.5 is commit `7b23ace` (tag `v1.5`), release 1.4 commit `7b4769d`
(tag `v1.4`), release 1.3 commit `bd7de62` (tag `v1.3`), release 1.2
commit `aa37a51` (tag `v1.2`), release 1.1 commit `fdaff71` (tag `v1.1`)
and release 1.0 commit `1234884` (tag `v1.0`). Each is built from its
commit in a worktree of its own: `git worktree add ../marietta-dmx-1.5
7b23ace`, then `make release THREADS=8` there. At 1.3 this rebuilds 1.2
and applies the 1.3 ECO on it, and at 1.1 it rebuilds 1.0 and applies the
1.1 ECO.

The figures below come from the whole sign-off runs `sig1250e1` and
`sig1062e1` of run `e1` (final DEF `c44a9ba7b504`, scripts of commit
`afa7e23`) and from the project's own checks of that layout. The per-clock setup
slacks are from the timing reports of the release run's sign-off, because
the project's path record did not finish at SS on this layout
([runs/release_1.6.rst](runs/release_1.6.rst), section 5). The 1.5 column is from
runs `sig1250` and `sig1062` of build `b12` (release 1.5 at 1.25 GHz).
Paths and power through the macros rest on their typical-only views and
stated power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | 1.6 at 1.25 GHz (sig1250e1) | 1.6 at 1.0625 GHz (sig1062e1) | 1.5 at 1.25 GHz (sig1250, b12) | Result |
|---|---|---|---|---|---|
| Die area (`die_area_um2`) | goal 39,000 um2 (lock 46,036) | 37,917 um2 (243.81 x 155.52 um) | same | 46,036 um2 | met |
| Utilization at the first placement (own check) | 64% within 2 points | 64.8% | same | 52.6% (target 52%) | met |
| Setup slack, both modes, SS, TT and FF | >= 0 | +11.2 ps (func SS, converter inputs) | +152.4 ps | +1.2 ps | met |
| Setup slack at SS, clk_core (sign-off report) | >= 0 | +11.2 ps (converter inputs) | +152.4 ps | +1.2 ps | met |
| Setup slack at SS, clk_div2 | >= 0 | +39.9 ps (IFFT stage 6) | +306.9 ps | +47.8 ps | met |
| Setup slack at SS, clk_div4 | >= 0 | +165.9 ps | +261.7 ps | +187.0 ps | met |
| Setup slack at SS, hclk | >= 0 | +1,041.5 ps | +1,041.5 ps | +1,094.7 ps | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +1.6 ps (func SS, converter inputs) | +1.6 ps | +10.2 ps | met |
| Power on the sustained workload (`power_mw`, TT) | goal 104.0 / 88.0 mW | 100.8 mW | 86.0 mW | 101.2 mW | met |
| of which macros (stated power and views) | - | 78.2 mW | 66.8 mW | 78.2 mW | - |
| Static IR drop, worst rail | 3% | 2.00% (14.0 mV) | 1.70% | 2.89% | met |
| Cell area (`cell_area_um2`) | goal 10,100 um2 | 9,880.2 um2 | same | 9,925.5 um2 | met |
| Cells, synthesized and placed (logic, with spares) | 100,000 | 55,123 and 60,922 | same | 55,123 and 61,143 | met |
| Hold buffers | - | 1,581 | same | 1,768 | - |
| Insertion delay, clk_core, from the port (latest register, SS) | 350 ps | 313.0 ps | same | 325.3 ps | met |
| Insertion delay, clk_div2 and clk_div4 (latest, SS) | 420 ps | 349.0 and 334.1 ps | same | 356.5 and 344.4 ps | met |
| Skew within each domain (SS) | 80 ps | 39.6 ps (clk_div2) | same | 37.7 ps | met |
| Arrival mismatch at crossings and macro gate enables, SS and FF | 50 ps (own aim 40) | 37.5 and 26.1 ps | same | 35.7 and 30.0 ps | met |
| Clock slew at register clock pins, TT (sign-off); SS and FF (own) | 60 ps | 31.2 ps; 41.7 and 28.6 ps | same | 27.7 ps; 37.9 and 23.7 ps | met |
| Clock slew at macro clock pins, gated and IFFT line, SS | 60 ps | 42.1 and 41.1 ps | same | 41.6 and 41.2 ps | met |
| SLVT share of cells | 35% | 4.1% | same | 4.1% | met |
| Converter samples per core cycle (workload, RTL and netlist) | >= 2.0 | 2.0 at 0.8 ns | 2.0 at 0.941 ns | 2.0 | met |
| Scan chains within 1% (longest chain at 10 ns) | 1,604.6 flops | 1,589, 15.89 us | same | 1,589 | met |
| Spare cells of the 1.2 plan | one cluster per qualifying region and control area | 45 clusters | same | 53 | met |
| Hand-off model checks (8 cases of both grades) | 0 misses | 0 | 0 | 0 | met |
| Abstract: pin names, kinds, layers, sizes, sides and order against 1.1 | equal | equal, on the new size | same | equal, same size | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | same | 0, 0, pass | met |

What stays open or weak: the converter inputs keep 1.6 ps of hold at SS
in sign-off at both grades (6.6 ps in the flow's own extraction), because
their window between the 612 ps budget and a hold check from 0 ps is about
12 ps at SS at 1.25 GHz, and the ECO stage places it on its own extraction.
The div4-to-div2 crossing is 37.5 ps at SS against the own aim of 40 ps.
The converter-input registers stand where timing-driven placement puts
them, up to about 24 um from their pins; putting them at their pins moved
the window to a setup miss with the branch offsets of release 1.5 and was
not taken. The project's path record did not finish at SS on the final
layout (its timer's search from the symbol-buffer macro outputs did not
end; cause not found), so no path record of the final layout was written
at either grade; it also reads hold at FF only, and the finish stage
reports a negative slack without stopping (sign-off fails on it). The drop
estimate of the plan reads VDD 23% low against sign-off. A probe found that
the simulator runs of `tests/run_bench.sh --simulator` and `tests/power`
compile the testbench's modules before any file that sets a time unit, so
their inputs change at the clock edge instead of 0.1 or 0.4 ns after it
(sign-off's bench runs in Verilator are not affected). Mutant 107 survives
the draw and is caught by the project's macro gate check. The capture cycle
of scan test is not simulated, the service rule (specification section
4.4.10) rests on a schedule model and bench cases, the cell count is 10%
over the planned 50,000, and power and drop rest on the macros' stated
power. The content, known limitations and every listed weakness of each
release are in [doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, the 1.6 frame, fixtures of release 1.1, faults, unit testbenches, scan shift, reset, netlist and start-state simulations, host crossing runs, macro access and macro gate probes, spare, chain, floorplan, abstract, gate and hold-class fault runs |
| constraints/ | SDC of the `func` mode at each grade (`marietta_dmx_1250.func.sdc` written by `scripts/grade_files.py`) and of the `shift` mode |
| flow/ | floorplan, pin plan, power grid, placement, scan, spare cells, clock tree with the macro gates and the host test delay, routing, ECO and GDS scripts |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan with chains and spares and an ECO's spare listing, spare report, frame and LEF comparison, routed path record, power breakdown, hold buffers by class and hold timing against one-corner timing) and the floorplan judgement and drop estimate of the area plan |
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
| `make ci` | the landing checks: the grade files, sign-off's function checks (lock, design, bench, coverage, mutants at 1.0625 GHz; lock, design, bench at 1.25 GHz), the macro clock gate check and its fault run, the host crossing runs and their fault runs, the flow through global placement with the floorplan check (chains, spares) and the frame comparison, the early sign-off of both grades, the equivalence proof of the placed netlist, the chain, floorplan and utilization fault runs, then the layout finished, the spare fault run and the shift data pin check with its fault run |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report at both grades (crossings with macro gate enables within 40 ps, clock slew of registers and gated macro pins at SS and FF), SLVT share, utilization, scan shift, reset simulations and the workload from X at 0.941176 and 0.8 ns, and the shift data pins of the converter inputs |
| `make macro-gates`, `make macro-gates-faults` | every gated macro clock pin clocked only with its port enabled and at every enabled edge, on five bench runs, and the check on three damaged RTL copies |
| `make hold-classes`, `make hold-classes-fault`, `make hold-compare` | the hold buffers of a database by class, the count on a damaged database, and the flow's hold slack against one-corner timing (`HOLD_DB`, `HOLD_SIGNOFF_DIR`) |
| `make handoff`, `make handoff-check` | the hand-off views of both grades in `build/handoff` and their checks in fresh timer sessions |
| `make grade-files`, `make grade-check` | the 1.25 GHz constraints and `design_1250.json` written from those of the 1.0625 GHz grade, and the check that the committed ones are current |
| `make shift-data-pins`, `make shift-data-pins-fault` | the proof behind the shift mode's false path: every converter input reaches only scan flop data pins under `scan_en`; and the check with the core reset port added, which must fail |
| `make lef-compare`, `make lef-compare-fault`, `make frame-compare`, `make frame-reference` | the hand-off LEF's pin names, kinds, layers, shape sizes, sides and order along each side against the 1.1 abstract, and the check on swapped, moved and widened pins; the final DEF's die, rows, macros and power grid against the 1.6 frame, and its generator |
| `make floorplan-faults`, `make utilization-fault` | the floorplan and utilization checks on damaged copies of the placed DEF, each of which must fail |
| `make reset-bound`, `make host-phases` (and `-fault`) | `pl_ready` after core resets with the hclk phase swept, and host traffic at every hclk phase at 0.8 ns, and both on damaged RTL copies |
| `make judge-place`, `make judge-route`, `make ir-estimate` | a floorplan judged at placement and at global route (setup by group at both grades, congestion by layer and its map), and the static drop of a stage from a sign-off run's cell powers |
| `make pin-plan`, `make lef-reference REFERENCE_SOURCE=...` | the generators of `flow/pin_plan.tsv` and of the 1.1 abstract in `tests/fixtures` |
| `python3 scripts/spare_report.py --def build/final/marietta_dmx.def --spares build/place/spares.rpt` | the spare cells' count, area and share, and their checks on the final layout |
| `make path-record RUN=NAME GRADE=1250` | the routed path record of the final layout at a grade (1062 or 1250) in `runs/paths_NAME_GRADE.rst`, with endpoints by group, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make macro-access`, `python3 scripts/power_breakdown.py --run build/signoff/NAME --access build/power/macro_access.tsv` | the clock edges and enables of every macro clock pin in the workload window, and a sign-off power result by part, unit and macro with the savings of clock gates (runs/power_plan.rst) |
| `make signoff` | from a clean checkout, the layout to GDS, its views, the whole sign-off of each grade (`signoff/marietta_dmx.toml`, `signoff/marietta_dmx_1250.toml`), then the own checks, the model checks and the LEF and frame comparisons |
| `make release` | the same with sign-off's release bars |
| `sh tests/run_bench.sh` | every testbench run in Verilator on the RTL in `rtl/` (`BENCH_RTL` names another folder) |

The test command is `make ci`, which `.ci/run` calls.
