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

![Routed layout of release 1.4](runs/marietta_dmx.png)

## Status

**Release 1.4 is built by main.** It recovers power and area on the
function of release 1.3, with no change of function, throughput or any
target of the specification. Each clock pin of the 16 symbol-buffer
macros, the 2 mapper table macros and the payload FIFO macro is now driven
by a clock gate of its own, enabled by that port's access in the cycle, so
a macro is clocked only at the edges that read or write it (specification
section 8.1, design review section 6). The hold buffers are fixed at their
causes ([runs/hold_buffers.rst](runs/hold_buffers.rst)). On the sustained
workload the block draws 86.0 mW against 108.7 mW in release 1.3, and its
hold buffers fell from 4,588 to 1,303. It is a full implementation from the
RTL in `rtl/`, where the payload port hold of release 1.3 is now folded in,
at the outline, pins and pin order of releases 1.0 to 1.3 (the LEF still
equals the 1.1 abstract). The plan and its built figures are in
[runs/power_plan.rst](runs/power_plan.rst), the layouts that decided the
flow in [runs/layout_1.4.rst](runs/layout_1.4.rst).

Release 1.4 is commit `7b4769d` (tag `v1.4`). `make release` on a clean
clone of it (empty HOME, empty build folder) ran in 37.9 minutes, rebuilt
the layout of build `gate5` byte for byte and ended **SIGNOFF PASS** with
the release bars (30 checks, goals `power_mw` at most 88.0 mW and
`cell_area_um2` at most 10,100 met). Every other own check passed, and
the hand-off model check's two misses stand listed in `signoff/pending`
(run `rel1.4`,
[runs/release_1.4.rst](runs/release_1.4.rst)).

Release 1.3 is commit `bd7de62` (tag `v1.3`), release 1.2 commit `aa37a51`
(tag `v1.2`), release 1.1 commit `fdaff71` (tag `v1.1`) and release 1.0
commit `1234884` (tag `v1.0`). Each is built from its commit in a worktree
of its own: `git worktree add ../marietta-dmx-1.3 bd7de62`, then `make
release THREADS=8` there. At 1.3 this rebuilds 1.2 and applies the 1.3 ECO
on it, and at 1.1 it rebuilds 1.0 and applies the 1.1 ECO.

The 1.4 figures below come from the whole sign-off run `sig5` of build
`gate5` (commit `bcff01d` records its figures) and from the project's own
checks of that layout, which the release run `rel1.4` (commit `7b4769d`)
rebuilt byte for byte and repeated. The 1.3 column is from runs `eco2b`
and `rel1.3` ([runs/runs.rst](runs/runs.rst)). Paths and power through the
macros rest on their typical-only views and stated power, so they are
estimates.

| Target (SS 0.63 V 100 C, 5% OCV; hold also at FF) | Limit | 1.4 (sig5, gate5) | 1.3 (eco2b, rel1.3) | Result |
|---|---|---|---|---|
| Power on the sustained workload (`power_mw`, TT) | goal 88.0 mW | 86.0 mW | 108.7 mW | met |
| of which stated macro power (limits, 22 macros) | - | 51.0 mW | 51.0 mW | - |
| of which macro views (clock pins and leakage) | - | 15.8 mW | 38.4 mW | - |
| of which macro clock pins | - | 12.8 mW | 35.4 mW | - |
| Hold buffers (`make hold-classes`) | plan: 2,100 | 1,303 | 4,588 | met |
| Cell area (`cell_area_um2`) | goal 10,100 um2 | 9,883.6 um2 | 10,100.2 um2 | met |
| Setup slack, both modes, SS, TT and FF | >= 0 | +54.8 ps (func, SS) | +57.3 ps | met |
| Hold slack, both modes, SS, TT and FF | >= 0 | +14.8 ps (func and shift, FF) | +7.6 ps (shift, FF) | met |
| Insertion delay, clk_core, from the port (latest register, SS) | 350 ps | 310.2 ps | 329.6 ps | met |
| Insertion delay, clk_div2 and clk_div4, from the port (latest, SS) | 420 ps | 335.7 and 335.3 ps | 345.9 and 339.5 ps | met |
| Skew within each domain | 80 ps | 35.1 ps (clk_div2, SS) | 27.5 ps | met |
| Arrival mismatch at crossing registers, macros and macro gate enables, SS | 50 ps (own aim 40) | 37.3 ps | 19.3 ps | met |
| The same, FF | 50 ps (own aim 40) | 18.2 ps | 14.9 ps | met |
| Clock slew at register clock pins, TT (sign-off); SS and FF (own) | 60 ps | 27.6 ps; 38.1 and 23.9 ps | 28.4 ps; 38.9 and 24.3 ps | met |
| Clock slew at gated macro clock pins, SS and FF (own) | 60 ps | 41.8 and 19.9 ps | no gates | met |
| SLVT share of cells | 35% | 3.7% | 1.8% | met |
| Die area (outline of 1.0 to 1.3, 269.784 x 170.640 um) | 46,036 um2 | 46,036 um2 | 46,036 um2 | met |
| Static IR drop per rail | 3% | 2.46% | 2.47% | met |
| Converter samples per core cycle (sustained workload) | >= 2.0 | 2.0 | 2.0 | met |
| Scan chains within 1% (longest chain at 10 ns) | 1,604.6 flops | 1,589, 15.89 us | 1,589 | met |
| Spare cells of the 1.2 plan | 53 clusters | 53 clusters, 848 cells and 53 ties | same | met |
| Router markers, judged DRC markers, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| Coverage, lines and branches | 90% | 99.8%, 98.0% | 99.8%, 98.0% | met |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% | 93.3%, 100% | met |

What stays open: mutant 107 (a symbol-buffer gate enable stuck open)
survives the draw, since it changes no port; the project's macro gate check
catches it (runs/macro_gates.rst). The six IFFT line macro clock pins, on a
buffer with other macros and no gate of their own, reach 77.3 ps of clock
slew at SS, which only their view's 227 ps limit holds; 1.3 had 86.0 ps at
a symbol-buffer pin. The capture cycle of scan test is not simulated. The
service rule of the specification (section 4.4.10) rests on a schedule
model and bench cases rather than a closed derivation. The hand-off model of
`pl_valid` setup at func SS is 3.1 ps tighter than the netlist and that of
`scan_in[0]` hold at shift FF 2.2 ps looser, both past the check's
tolerance and listed in `signoff/pending`. The cell count is 10% over the
planned 50,000, and the power and drop figures rest on the macros' stated
power. The content, known limitations and every listed
weakness of each release are in [doc/release.rst](doc/release.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification (the plan), interface datasheet, floorplan and clocks, verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (Python) and the generator of the test cases |
| tb/ | top-level testbench and macro models |
| tests/ | generated cases, fixtures of release 1.1, faults, unit testbenches, scan shift, reset, netlist and start-state simulations, macro access and macro gate probes, spare, chain, gate and hold-class fault runs |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, pin plan, power grid, placement, scan, spare cells, clock tree with the macro gates and the host test delay, routing, ECO and GDS scripts |
| scripts/ | the project's own checks (clock report and crossing bound, SLVT share, utilization, floorplan with chains and spares and an ECO's spare listing, spare report, frame and LEF comparison, routed path record, power breakdown, hold buffers by class and hold timing against one-corner timing) |
| signoff/ | the sign-off configuration and the locked limits (a pending list stands here only while something is open) |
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
| `make ci` | the landing checks: sign-off's function checks (lock, design, bench, coverage, mutants), the macro clock gate check and its fault run, the flow through global placement with the floorplan check (chains, spares) and the frame comparison, the early sign-off, the equivalence proof of the placed netlist, the chain fault run, then the layout finished and the spare fault run |
| `make finish gds picture` | the layout from RTL to GDS in `build/`, stopping ahead of routing if a clock crossing exceeds 45 ps on estimated wires |
| `make checks` | the project's own checks on the final layout: clock report (crossings with macro gate enables within 40 ps, clock slew of registers and gated macro pins at SS and FF), SLVT share, utilization, scan shift, reset and workload simulations from X |
| `make macro-gates`, `make macro-gates-faults` | every gated macro clock pin clocked only with its port enabled and at every enabled edge, on five bench runs, and the check on three damaged RTL copies |
| `make hold-classes`, `make hold-classes-fault`, `make hold-compare` | the hold buffers of a database by class, the count on a damaged database, and the flow's hold slack against one-corner timing (`HOLD_DB`, `HOLD_SIGNOFF_DIR`) |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their checks in fresh timer sessions |
| `make lef-compare`, `make frame-compare` | the hand-off LEF against the 1.1 abstract, and the final DEF's die, rows, macros and power grid against the 1.1 frame |
| `make pin-plan`, `make lef-reference REFERENCE_SOURCE=...` | the generators of `flow/pin_plan.tsv` and of the 1.1 abstract in `tests/fixtures` |
| `python3 scripts/spare_report.py --def build/final/marietta_dmx.def --spares build/place/spares.rpt` | the spare cells' count, area and share, and their checks on the final layout |
| `make path-record RUN=NAME` | the routed path record of the final layout in `runs/paths_NAME.rst`, functional and scan shift modes; `PATH_RECORD=FILE` writes a check elsewhere |
| `make start-states` | every bench run from all-ones and random register start values |
| `make macro-access`, `python3 scripts/power_breakdown.py --run build/signoff/NAME --access build/power/macro_access.tsv` | the clock edges and enables of every macro clock pin in the workload window, and a sign-off power result by part, unit and macro with the savings of clock gates (runs/power_plan.rst) |
| `make signoff` | from a clean checkout, the layout to GDS, its views, the whole sign-off, then the own checks, the model checks and the LEF and frame comparisons |
| `make release` | the same with sign-off's release bars |
| `sh tests/run_bench.sh` | every testbench run in Verilator on the RTL in `rtl/` (`BENCH_RTL` names another folder) |

The test command is `make ci`, which `.ci/run` calls.
