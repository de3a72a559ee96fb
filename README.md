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

![Routed layout of release 1.9](runs/marietta_dmx.png)

## Status

**Release 1.9 is built by main.** It mends one defect of the release 1.8
RTL and lays the block out anew on the outline, macro places, grid and
pins of release 1.6. The packer closes its FIFO word in a core cycle
without a byte only when `pl_ready` was high, so a source that lowers
`pl_valid` while `pl_ready` is low gets seven-byte words under
backpressure, and four bands at CP 8 play without underrun (release notes,
[doc/release.rst](doc/release.rst) section 1). The rules testbench's
`service` run plays bands of 64, 128 and 256 points at CP 8 with such a
source, each started in all four core phases, and fails with the defect
put back (`make rules-bench-faults`). The placement keeps every input's
port net from repair from the first placement on, after the placement's
repair of the new netlist had removed a port buffer
([runs/layout_1.9.rst](runs/layout_1.9.rst)).

Release 1.9 is commit `7ed4e59` (tag `v1.9`). `make release` on a clean
clone of it (empty HOME, empty build folder) ran in 54.2 minutes with exit
0. It rebuilt the layout of run `n2` byte for byte (final DEF
`0d9aa4cd96e8`), ended **SIGNOFF PASS** with the release bars at both
grades (30 checks each; goals `die_area_um2` at most 39,000,
`cell_area_um2` at most 10,100 and `power_mw` at most 104.0 and 88.0 mW
met; record 19/19 each), and passed every own check at both grades, the
macro gate check, the three fault cases of the final timing, the hand-off
views of both grades with no miss in 8 cases, the abstract's size and pins
and the frame against release 1.6, and the final timing against the
release's sign-off in every group at both grades (0.00 ps; run `rel1.9`,
[runs/release_1.9.rst](runs/release_1.9.rst)). CI
(`.ci/run`, clean clone of `7ed4e59`, empty HOME, timed alone) passed in
11.9 minutes.

Release 1.8 is commit `709d5d2` (tag `v1.8`), release 1.7 commit `cfa4cce`
(tag `v1.7`), release 1.6 commit `2259576` (tag `v1.6`), release 1.5
commit `7b23ace` (tag `v1.5`), release 1.4 commit `7b4769d` (tag `v1.4`),
release 1.3 commit `bd7de62` (tag `v1.3`), release 1.2 commit `aa37a51`
(tag `v1.2`), release 1.1 commit `fdaff71` (tag `v1.1`) and release 1.0
commit `1234884` (tag `v1.0`). Each is built from its commit in a worktree
of its own: `git worktree add ../marietta-dmx-1.8 709d5d2`, then `make
release THREADS=8` there. At 1.3 this rebuilds 1.2 and applies the 1.3 ECO
on it, and at 1.1 it rebuilds 1.0 and applies the 1.1 ECO. Release 1.9
needs no ECO or metal change of its own, and every stage of the flow runs
in its build.

The figures below come from the whole sign-off runs `sig1250n2` and
`sig1062n2` of run `n2` (final DEF `0d9aa4cd96e8`, scripts of commit
`b91fae3`), from its path records
([runs/paths_n2_1250.rst](runs/paths_n2_1250.rst),
[runs/paths_n2_1062.rst](runs/paths_n2_1062.rst)) and from the project's
own checks of that layout on the SPEF extracted as sign-off extracts it.
The 1.8 column is from run `sig1250m3` of run `m3` (release 1.8 at 1.25
GHz). Paths and power through the macros rest on their typical-only views
and stated power, so they are estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at TT and FF) | Limit | 1.9 at 1.25 GHz (sig1250n2) | 1.9 at 1.0625 GHz (sig1062n2) | 1.8 at 1.25 GHz (sig1250m3) | Result |
|---|---|---|---|---|---|
| Die area (`die_area_um2`) | goal 39,000 um2 (lock 46,036) | 37,917 um2 (243.81 x 155.52 um) | same | 37,917 um2 | met |
| Utilization at the first placement (own check) | 64% within 2 points | 64.8% | same | 64.8% | met |
| Setup slack, both modes, SS, TT and FF | >= 0 | +10.8 ps (func SS, converter inputs) | +151.9 ps | +8.0 ps | met |
| Setup slack at SS, clk_core (path record) | >= 0 | +10.8 ps (`dac_level[3]`) | +151.9 ps | +8.0 ps | met |
| Setup slack at SS, clk_div2 | >= 0 | +92.8 ps (stage 6 twiddle multiplier) | +307.5 ps | +57.4 ps | met |
| Setup slack at SS, clk_div4 | >= 0 | +181.7 ps | +252.3 ps | +193.7 ps | met |
| Setup slack at SS, hclk | >= 0 | +1,146.4 ps | +1,146.4 ps | +1,123.4 ps | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +9.6 ps (func FF, a mapper table macro's write enable) | +9.6 ps | +7.4 ps | met |
| Converter inputs, worst setup at SS | own aim 4 ps | +10.8 ps (`dac_level[3]`) | +151.9 ps | +8.0 ps | met |
| Converter inputs, worst hold at SS, TT and FF | own aim 4 ps | +13.3, +11.1 and +14.9 ps | same | +7.4, +7.6 and +12.5 ps | met |
| Largest flow against sign-off difference on a group's worst path | 1 ps | 0.00 ps (final timing, 217 groups) | 0.00 ps | 0.00 ps | met |
| Mapper, div4 cycles a symbol of N points, grant after one cycle (unit testbench) | N/4 + 2 at 0 to 8 bits | N/4 + 2 at every load and size | same | N/4 + 2 | met |
| Four 64-point bands at CP 8, 8 bits, source in playing order holding its byte (rules testbench) | no underrun | UNDERRUNS 0 in every band | same | UNDERRUNS 0 | met |
| Four bands of 64, 128 and 256 points at CP 8, source lowering `pl_valid` while `pl_ready` is low, four start phases (rules testbench) | no underrun | UNDERRUNS 0 in every band | same | band 0: 7 to 13 (64 points), 36 to 40 (128), 56 (256, phase 2) | met |
| Power on the sustained workload (`power_mw`, TT) | goal 104.0 / 88.0 mW | 100.7 mW | 85.9 mW | 101.3 mW | met |
| of which macros (stated power and views) | - | 78.0 mW | 66.6 mW | 78.0 mW | - |
| Static IR drop, worst rail | 3% | 1.99% (13.9 mV) | 1.70% | 1.99% | met |
| Cell area (`cell_area_um2`) | goal 10,100 um2 | 9,903.0 um2 | same | 9,957.1 um2 | met |
| Cells, synthesized and placed (logic, with spares) | 100,000 | 55,380 and 60,561 | same | 54,969 and 61,174 | met |
| Insertion delay, clk_core, from the port (latest register, SS) | 350 ps | 305.4 ps | same | 341.5 ps | met |
| Insertion delay, clk_div2 and clk_div4 (latest, SS) | 420 ps | 328.3 and 315.5 ps | same | 361.9 and 358.8 ps | met |
| Skew within each domain (SS) | 80 ps | 34.2 ps (clk_div2) | same | 32.7 ps | met |
| Arrival mismatch at crossings and macro gate enables, SS and FF | 50 ps (own aim 40) | 38.7 and 25.5 ps | same | 31.7 and 21.0 ps | met |
| Clock slew at register clock pins, TT (sign-off); SS and FF (own) | 60 ps | 27.9 ps; 37.4 and 24.0 ps | same | 27.5 ps; 34.2 and 24.8 ps | met |
| Clock slew at macro clock pins, gated and IFFT line, SS | 60 ps | 41.8 and 35.9 ps | same | 41.5 and 40.2 ps | met |
| SLVT share of cells | 35% | 4.4% | same | 3.6% | met |
| Converter samples per core cycle (workload, RTL and netlist) | >= 2.0 | 2.0 at 0.8 ns | 2.0 at 0.941 ns | 2.0 | met |
| Scan chains within 1% (longest chain at 10 ns) | 1,607.4 flops | 1,592, 15.92 us | same | 1,592 | met |
| Spare cells of the 1.2 plan | one cluster per qualifying region and control area | 45 clusters | same | 45 | met |
| Hand-off model checks (8 cases of both grades) | 0 misses | 0 | 0 | 0 | met |
| Abstract and frame against release 1.6 | frame, size and pins equal | equal; obstructions follow the new routes | same | equal | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | same | 0, 0, pass | met |

What stays open or weak: the branch trim of the ECO stage and the repair
sessions of the clock tree, route and ECO stages still time with the
router's estimates or extraction and both corners as scenes of one session,
so their own figures differ from sign-off's; the macro branches are sized
again on sign-off's extraction, the port branches are not (Release 1.7
Timing Correlation, section 6). CI builds the layout without the finish
stage's timing, which `make finish`, `make signoff` and `make release` run.
The converter inputs keep at least 10.8 ps of setup and 13.3 ps of hold at
SS, in a window set mostly by the 5% derates of the reference and port
register clock paths, which clock reconvergence pessimism does not give
back on port paths. The
converter-input registers stand where timing-driven placement puts them.
The drop estimate of the plan reads VDD 23% low against sign-off. The
testbench's own reset tasks change `pl_valid` at a reset offset and once at
a `clk_core` edge. Mutant 107 survives the draw and is caught by the
project's macro gate check, and mutants 11 and 20 of the all-modules draw
survive where no test can reach them (verification plan section 8). The
rules testbench runs in Verilator only, its `service` run checks counters
rather than samples, catches the packer defect at 256 points in one start
phase of four only, and its mixed case with the lowering source catches
neither packer defect, and its `clip_change` run does not check the final
excess. The div4 to div2 crossing is 38.7 ps at SS, within 1.3 ps of the
own 40 ps aim. The capture cycle of
scan test is not simulated, the service rule (specification section
4.4.10) rests on a schedule model and testbench cases, the block has 55,380
cells at the lowest accepted FILTER_TAPS, 11% over the planned 50,000, and
power and drop rest on the macros' stated power. The content, known
limitations and every listed weakness of each release are in
[doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, the 1.6 frame, fixtures of release 1.1, faults, unit testbenches, the rules testbench, scan shift, reset, netlist and start-state simulations, host crossing runs, macro access, macro gate and drive offset probes, spare, chain, floorplan, abstract, gate and hold-class fault runs |
| constraints/ | SDC of the `func` mode at each grade (`marietta_dmx_1250.func.sdc` written by `scripts/grade_files.py`) and of the `shift` mode |
| flow/ | floorplan, pin plan, power grid, placement, scan, spare cells, clock tree with the macro gates and the host test delay, routing, ECO with the converter-input window tables, extraction, final timing by group, and GDS scripts |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan with chains and spares and an ECO's spare listing, spare report, frame and LEF comparison, routed path record, flow timing against sign-off by group, power breakdown, hold buffers by class and hold timing against one-corner timing) and the floorplan judgement and drop estimate of the area plan |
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
| `make ci` | the landing checks: the flow through global placement, then two lanes side by side. One runs the grade files, sign-off's function checks (lock, design, bench, coverage, mutants at 1.0625 GHz; lock, design, bench at 1.25 GHz), the front end unit testbench and the rules testbench with their fault runs, the macro clock gate check and its fault run, the host crossing runs and their fault runs, the drive offset runs and their fault run, and the early sign-off of both grades. The other runs the floorplan check (chains, spares) with the frame comparison, the equivalence proof of the placed netlist, the chain, floorplan and utilization fault runs, the layout built to its final database (`make layout`, without the final timing), the spare fault run and the shift data pin check with its fault run |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires; the finish stage extracts the final DEF as sign-off does and times each mode of each grade at SS, TT and FF, and fails on a negative slack or a converter input under 4 ps |
| `make final-timing-fault` | the final timing with the converter inputs 20 ps late, 8 ps late and 20 ps early, each of which must fail |
| `make correlation`, `make correlation-views` | the final timing against a sign-off run of each grade, group by group, failing beyond 1 ps (`CORRELATION_SIGNOFF`); the router session and one-corner sessions of a layout as release 1.6 timed it, against sign-off (`CORR_LAYOUT`, `CORR_SIGNOFF`) |
| `make checks` | the project's own checks on the final layout: clock report at both grades (crossings with macro gate enables within 40 ps, clock slew of registers and gated macro pins at SS and FF), SLVT share, utilization, scan shift, reset simulations and the workload from X at 0.941176 and 0.8 ns, and the shift data pins of the converter inputs |
| `make unit-frontend`, `make unit-frontend-faults` | every case of the front end unit testbench at two seeds (mapper rate at every size and load, configuration switched during a stream), and the rate and configuration cases on RTL copies with their defects put back, each of which must fail |
| `make rules-bench`, `make rules-bench-faults` | the rules testbench at both core periods (four bands at full load without underrun, FINAL_CLIP changed while a band plays, `pl_ready` at the entry of a core reset), and each run with its defect put back in a copy of the RTL, which must fail |
| `make macro-gates`, `make macro-gates-faults` | every gated macro clock pin clocked only with its port enabled and at every enabled edge, on five bench runs, and the check on three damaged RTL copies |
| `make hold-classes`, `make hold-classes-fault`, `make hold-compare` | the hold buffers of a database by class, the count on a damaged database, and the flow's hold slack against one-corner timing (`HOLD_DB`, `HOLD_SIGNOFF_DIR`) |
| `make handoff`, `make handoff-check` | the hand-off views of both grades in `build/handoff` and their checks in fresh timer sessions |
| `make grade-files`, `make grade-check` | the 1.25 GHz constraints and `design_1250.json` written from those of the 1.0625 GHz grade, and the check that the committed ones are current |
| `make shift-data-pins`, `make shift-data-pins-fault` | the proof behind the shift mode's false path: every converter input reaches only scan flop data pins under `scan_en`; and the check with the core reset port added, which must fail |
| `make lef-compare`, `make lef-compare-fault`, `make frame-compare`, `make frame-reference` | the hand-off LEF's pin names, kinds, layers, shape sizes, sides and order along each side against the 1.1 abstract, and the check on swapped, moved and widened pins; the final DEF's die, rows, macros and power grid against the 1.6 frame, and its generator |
| `make floorplan-faults`, `make utilization-fault` | the floorplan and utilization checks on damaged copies of the placed DEF, each of which must fail |
| `make reset-bound`, `make host-phases` (and `-fault`) | `pl_ready` after core resets with the hclk phase swept, and host traffic at every hclk phase at 0.8 ns, and both on damaged RTL copies |
| `make drive-offsets`, `make drive-offsets-fault` | every bench run in the simulator with the payload source's steps and the AHB inputs held to the testbench's drive offsets, and the same with the testbench compiled last, which must fail |
| `make judge-place`, `make judge-route`, `make ir-estimate` | a floorplan judged at placement and at global route (setup by group at both grades, congestion by layer and its map), and the static drop of a stage from a sign-off run's cell powers |
| `make pin-plan`, `make lef-reference REFERENCE_SOURCE=...` | the generators of `flow/pin_plan.tsv` and of the 1.1 abstract in `tests/fixtures` |
| `python3 scripts/spare_report.py --def build/final/marietta_dmx.def --spares build/place/spares.rpt` | the spare cells' count, area and share, and their checks on the final layout |
| `make path-record RUN=NAME GRADE=1250` | the routed path record of the final layout at a grade (1062 or 1250) in `runs/paths_NAME_GRADE.rst`, setup and hold at SS, TT and FF, with endpoints by group, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make macro-access`, `python3 scripts/power_breakdown.py --run build/signoff/NAME --access build/power/macro_access.tsv` | the clock edges and enables of every macro clock pin in the workload window, and a sign-off power result by part, unit and macro with the savings of clock gates (runs/power_plan.rst) |
| `make signoff` | from a clean checkout, the layout to GDS, its views, the whole sign-off of each grade (`signoff/marietta_dmx.toml`, `signoff/marietta_dmx_1250.toml`), then the own checks, the final timing's fault run, the model checks, the LEF and frame comparisons and the final timing against sign-off |
| `make release` | the same with sign-off's release bars |
| `sh tests/run_bench.sh` | every testbench run in Verilator on the RTL in `rtl/` (`BENCH_RTL` names another folder) |

The test command is `make ci`, which `.ci/run` calls.
