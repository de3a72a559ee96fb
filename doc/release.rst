.. ============================================================================
.. release.rst : content and known limits of releases 1.9 to 1.0
.. ============================================================================

==============================
Marietta-DMX Releases
==============================

1. Release 1.9
==============

1.1 Change
----------

Release 1.9 mends one defect of the release 1.8 RTL and lays the block out
anew on the outline, macro places, grid and pins of release 1.6. The
function is otherwise unchanged, and every figure of the specification
holds as stated.

* The packer closes its FIFO word in a core cycle without a byte only when
  ``pl_ready`` was high in that cycle, so a cycle with ``pl_ready`` low
  keeps the word open whether the source holds its byte or lowers
  ``pl_valid`` (specification section 4.1.3). A source that lowered
  ``pl_valid`` while ``pl_ready`` was low, as specification section 4.1.2
  allows, had the word closed at every fall of ``pl_ready``, so the FIFO
  filled with short words under backpressure and bands underran at CP 8.

The placement keeps the port net of every buffered input from repair from
the first placement on, after the placement's repair of the new netlist
had removed a port buffer (Release 1.9 Layout Runs). The rules testbench's
``service`` run plays four bands at CP 8 of 64, 128 and 256 points with a
source that lowers ``pl_valid`` while ``pl_ready`` is low, and fails with
the defect put back (Marietta-DMX Verification Plan, section 3.3).

1.2 What Changes for the Top
----------------------------

The netlist, SPEF, GDS, LEF obstructions and the timing views of both
grades are new (Marietta-DMX Integration Datasheet, section 8.7). A source
may lower ``pl_valid`` while ``pl_ready`` is low and still meets the
service rule of specification section 4.4.10.

1.3 What Stays
--------------

The outline, the LEF's size and pins, the ports, the register map, the
port budgets, the clocks and their targets, the scan chains' ports and
lengths (1,592 and 1,591 flops) and the spare plan are those of release
1.8.

1.4 Building the Releases
-------------------------

Release 1.9 is built by ``make release`` on main from the RTL in rtl/ to
GDS, with its views of both grades, the whole sign-off of each grade with
the release bars, the own checks, the fault run of the final timing and
the comparison of the final timing with the release's sign-off reports.
Release 1.8 is commit ``709d5d2`` (tag ``v1.8``), built from a worktree
of that commit with ``make release``, as are the earlier releases from
their commits (section 2.4).

1.5 Signed-off Figures
----------------------

The figures of release 1.9 are given below, from the whole sign-off runs
sig1250n2 and sig1062n2 of run n2 and from the project's checks of that
layout on sign-off's extraction.

=====================================  ============  ============  ============
Figure                                 1.25 GHz      1.0625 GHz    Limit
=====================================  ============  ============  ============
Die area                               37,917 um2    37,917 um2    goal 39,000
                                                                   um2
Setup slack, both modes, SS/TT/FF      +10.8 ps      +151.9 ps     >= 0
Hold slack, both modes, SS/TT/FF       +9.6 ps       +9.6 ps       >= 0
Converter inputs, setup at SS          +10.8 ps      +151.9 ps     own aim 4 ps
Converter inputs, hold at SS/TT/FF     +13.3 /       +13.3 /       own aim 4 ps
                                       +11.1 /       +11.1 /
                                       +14.9 ps      +14.9 ps
Flow against sign-off, largest         0.00 ps       0.00 ps       1 ps
difference on a group's worst path
Power on the sustained workload (TT)   100.7 mW      85.9 mW       goal 104.0 /
                                                                   88.0 mW
Static IR drop, worst rail             1.99%         1.70%         3%
Cell area                              9,903.0 um2   9,903.0 um2   goal 10,100
                                                                   um2
Insertion delay, clk_core, latest SS   305.4 ps      305.4 ps      350 ps
Crossing mismatch, SS / FF             38.7 / 25.5   38.7 / 25.5   50 ps (own
                                       ps            ps            aim 40)
Clock slew at registers, SS / FF       37.4 / 24.0   37.4 / 24.0   60 ps
                                       ps            ps
SLVT share of cells                    4.4%          4.4%          35%
=====================================  ============  ============  ============

1.6 Known Limitations of Release 1.9
------------------------------------

The limitations of release 1.8 in section 2.6 still hold.

* The ``service`` run catches the packer defect at 256 points only when
  the stream starts in core phase 2 of a div4 cycle, and its mixed case
  with the lowering source catches neither packer defect that its fault
  runs put back (Marietta-DMX Verification Plan, section 3.3).
* The clk_div4 to clk_div2 crossing is 38.7 ps at SS, within 1.3 ps of
  the own 40 ps aim (Release 1.9 Layout Runs).

2. Release 1.8
==============

2.1 Change
----------

Release 1.8 mends five defects of the release 1.7 RTL and lays the block
out anew on the outline, macro places, grid and pins of release 1.6. The
function is otherwise unchanged, and every figure of the specification
holds as stated.

* The mapper takes N/4 + 2 div4 cycles a symbol at every load from 0 to 8
  bits a subcarrier, as specification section 4.2.5 states. The unpacker
  appends a word whenever it fits beside the bits held, and the read-ahead
  reads the next symbol's first table word in the cycle in which it goes
  on with that symbol. At 8 bits a symbol had taken N/4 + 4 cycles, and
  also more than N/4 + 2 at 5 to 7 bits, so four bands at CP 8 underran.
* A byte that ``pl_ready`` holds back keeps the packer's FIFO word open,
  so under backpressure the FIFO holds seven-byte words (specification
  section 4.1.3). Words of one to three bytes had let band 0 underrun at
  CP 8 with the mapper mended.
* A symbol takes its size and its CP from one configuration, when the
  read-ahead begins it or at its start (specification section 4.2.1).
* The final clip registers its limit and the limit's lower byte at the
  same edge, so each pair is clipped with one limit, and the final excess
  is measured against the limit that clipped the sample (specification
  section 4.6.1).
* ``pl_ready`` is cleared by the core reset synchronizer's output, so it is
  low from the second core edge after ``rst_core_n`` falls and no byte is
  accepted while the core is in reset (specification section 2.3).

The ECO stage gives the two clock root buffers their SLVT cells and sizes
the macro clock branches on sign-off's extraction, which hold the core
insertion delay within 350 ps and every crossing within the 40 ps aim on
the new layout (Release 1.8 Layout Runs). The rules testbench
(Marietta-DMX Verification Plan, section 3.3) and the front end unit
testbench's rate and configuration cases check the mends, and each fails
with its defect put back.

2.2 What Changes for the Top
----------------------------

The netlist, SPEF, GDS, LEF obstructions and the timing views of both
grades are new (Marietta-DMX Integration Datasheet, section 8.6). The
edges of ``pl_ready`` and ``dac_valid`` at a core reset are those of
specification section 2.3, and ``clk_core`` must run whenever the bus
accesses the block (Marietta-DMX Integration Datasheet, section 2).

2.3 What Stays
--------------

The outline, the LEF's size and pins, the ports, the register map, the
port budgets, the clocks and their targets, the scan chains' ports and the
spare plan are those of release 1.7. The chains hold 1,592 and 1,591
flops, three more than in release 1.7.

2.4 Building the Releases
-------------------------

Release 1.8 is built by ``make release`` on main from the RTL in rtl/ to
GDS, with its views of both grades, the whole sign-off of each grade with
the release bars, the own checks, the fault run of the final timing and
the comparison of the final timing with the release's sign-off reports.
Release 1.7 is commit ``cfa4cce`` (tag ``v1.7``), built from a worktree
of that commit with ``make release``, as are the earlier releases from
their commits (section 4.4).

2.5 Signed-off Figures
----------------------

The figures of release 1.8 are given below, from the whole sign-off runs
sig1250m3 and sig1062m3 of run m3 and from the project's checks of that
layout on sign-off's extraction.

=====================================  ============  ============  ============
Figure                                 1.25 GHz      1.0625 GHz    Limit
=====================================  ============  ============  ============
Die area                               37,917 um2    37,917 um2    goal 39,000
                                                                   um2
Setup slack, both modes, SS/TT/FF      +8.0 ps       +149.1 ps     >= 0
Hold slack, both modes, SS/TT/FF       +7.4 ps       +7.4 ps       >= 0
Converter inputs, setup at SS          +8.0 ps       +149.1 ps     own aim 4 ps
Converter inputs, hold at SS/TT/FF     +7.4 / +7.6   +7.4 / +7.6   own aim 4 ps
                                       / +12.5 ps    / +12.5 ps
Flow against sign-off, largest         0.00 ps       0.00 ps       1 ps
difference on a group's worst path
Power on the sustained workload (TT)   101.3 mW      86.4 mW       goal 104.0 /
                                                                   88.0 mW
Static IR drop, worst rail             1.99%         1.70%         3%
Cell area                              9,957.1 um2   9,957.1 um2   goal 10,100
                                                                   um2
Insertion delay, clk_core, latest SS   341.5 ps      341.5 ps      350 ps
Crossing mismatch, SS / FF             31.7 / 21.0   31.7 / 21.0   50 ps (own
                                       ps            ps            aim 40)
Clock slew at registers, SS / FF       34.2 / 24.8   34.2 / 24.8   60 ps
                                       ps            ps
SLVT share of cells                    3.6%          3.6%          35%
=====================================  ============  ============  ============

2.6 Known Limitations of Release 1.8
------------------------------------

The limitations of release 1.7 in section 3.6 still hold.

* The branch trim of the ECO stage still reads the router's extraction in
  one session of both corners. The sizing on sign-off's extraction after
  it corrects the macro branches, but not the port branches of the
  converter and payload registers.
* The rules testbench runs in Verilator only. Its ``service`` run checks
  the counters and ``dac_valid`` rather than the samples, and its
  ``clip_change`` run compares the clip with the design's own recording at
  limit 8191 and does not check the final excess (Marietta-DMX
  Verification Plan, section 3.3).
* The front end unit testbench does not run mixed sizes under the
  per-symbol bound, nor the switched configurations with delayed grants.

3. Release 1.7
==============

3.1 Change
----------

Release 1.7 keeps the layout of release 1.6 and makes the flow's own timing
agree with sign-off, then places the converter-input window with margin on
both sides. The outline, the macro places, the power grid, the pins and the
LEF, the RTL, the testbench and the scan and spare plans are those of
release 1.6.

* The finish stage extracts the final DEF as sign-off does, in OpenROAD
  with the platform's via resistance, where the router's own extraction
  read 10.3% more capacitance. It times the functional mode of each grade
  and the shift mode at SS, TT and FF, each in a session of its own, and
  fails on a negative slack in any group and on less than 4 ps of setup or
  hold at a converter input (Release 1.7 Timing Correlation).
* The ECO stage times every drive and threshold voltage of the two or three
  cells between each converter input and its register at SS, TT and FF in
  such sessions and takes the choice with the largest least slack. Thirteen
  cells changed against release 1.6 (Release 1.7 Converter-Input Window).
* The path record searches a class's start registers and macros through
  their outputs, which ends the search that never finished at SS on the
  1.6 layout, reads setup and hold at SS, TT and FF, and runs in OpenROAD
  with the LEFs read, so that its port budgets count from sign-off's
  reference register in shift mode too.
* The simulator's bench runs list the testbench first, so that their
  inputs change at the offsets that the testbench states.
* The specification states the size as built: 55,123 standard cells at
  FILTER_TAPS 3, the lowest accepted value.

The correlation and the window plan were reviewed before the final layout
(Marietta-DMX Design Review, section 9).

3.2 What Changes for the Top
----------------------------

The netlist (13 cells of the converter inputs), the SPEF, which is now
sign-off's extraction, the GDS and the timing views of both grades are new
(Marietta-DMX Integration Datasheet, section 8.5). The converter inputs
keep at least 6.6 ps of setup at SS and 5.6 ps of hold at SS, TT and FF at
1.25 GHz, where release 1.6 kept 11.2 ps and 1.6 ps.

3.3 What Stays
--------------

The LEF's size and pins, the outline, the function, the port budgets, the
clocks and their targets, the scan chains' ports and lengths, and the spare
plan are those of release 1.6. The LEF's obstructions near the converter
inputs follow their new wires.

3.4 Building the Releases
-------------------------

Release 1.7 is commit ``cfa4cce`` (tag ``v1.7``). ``make release`` on
main builds it from the RTL in rtl/ to GDS, times the final layout, writes
its views of both grades, runs the whole sign-off of each grade with the
release bars, and then the own checks, the fault run of the final timing
and the comparison of the final timing with the release's sign-off reports
(``make correlation``). Release 1.6 is commit
``2259576`` (tag ``v1.6``), built from a worktree of that commit with
``make release``, as are the earlier releases from their commits (section
3.4).

3.5 Signed-off Figures
----------------------

The figures of release 1.7 are given below, from the whole sign-off runs
sig1250cw1 and sig1062cw1 of run cw1 and from the project's checks of that
layout. The clock figures are read on sign-off's extraction.

=====================================  ============  ============  ============
Figure                                 1.25 GHz      1.0625 GHz    Limit
=====================================  ============  ============  ============
Die area                               37,917 um2    37,917 um2    goal 39,000
                                                                   um2
Setup slack, both modes, SS/TT/FF      +6.6 ps       +147.8 ps     >= 0
Hold slack, both modes, SS/TT/FF       +5.6 ps       +5.6 ps       >= 0
Converter inputs, setup at SS          +6.6 ps       +147.8 ps     own aim 4 ps
Converter inputs, hold at SS/TT/FF     +8.5 / +5.6   +8.5 / +5.6   own aim 4 ps
                                       / +7.7 ps     / +7.7 ps
Flow against sign-off, largest         0.00 ps       0.00 ps       1 ps
difference on a group's worst path
Power on the sustained workload (TT)   100.8 mW      86.0 mW       goal 104.0 /
                                                                   88.0 mW
Static IR drop, worst rail             2.00%         1.70%         3%
Cell area                              9,880.5 um2   9,880.5 um2   goal 10,100
                                                                   um2
Insertion delay, clk_core, latest SS   318.5 ps      318.5 ps      350 ps
Crossing mismatch, SS / FF             38.8 / 26.0   38.8 / 26.0   50 ps (own
                                       ps            ps            aim 40)
Clock slew at registers, SS / FF       40.8 / 28.7   40.8 / 28.7   60 ps
                                       ps            ps
SLVT share of cells                    4.1%          4.1%          35%
=====================================  ============  ============  ============

3.6 Known Limitations of Release 1.7
------------------------------------

The limitations of release 1.6 in section 4.6 still hold, except those that
this release removes: the converter inputs' 1.6 ps of hold at SS, the path
record that did not finish at SS and read hold at FF only, the finish stage
that went on after a negative slack, and the simulator runs that drove
their inputs at the clock edge.

* The repair sessions of the clock tree, route and ECO stages still time
  with the router's estimates or extraction and both corners as scenes of
  one session. Their margins allow for the difference (Release 1.7 Timing
  Correlation, section 6).
* CI builds the layout without the finish stage's timing, which ``make
  finish``, ``make signoff`` and ``make release`` run.
* The converter window at SS is 17 to 20 ps an input at 1.25 GHz, set
  mostly by the 5% derates of both clock paths, which clock reconvergence
  pessimism does not give back on port paths.
* The div4-to-div2 crossing reads 38.8 ps at SS on sign-off's extraction,
  inside the own aim of 40 ps.
* The testbench's own reset tasks change ``pl_valid`` at a reset offset and
  once at a ``clk_core`` edge, in both simulators.

4. Release 1.6
==============

4.1 Change
----------

Release 1.6 places the block of release 1.5 on an outline about 18%
smaller, for the smaller slot that the chip's floorplan now gives each
lane. The core is sized for 64% utilization at the first placement of the
1.5 netlist, at 1.6 to 1 with the long side east to west: 239.49 by
151.20 um, in a die of 243.81 by 155.52 um (37,917 um2, from 46,036 um2).
Both grades are signed off from one layout, with the function, RTL,
testbench, pins and pin order of release 1.5.

* The outline, the macro places and the power grid were planned before the
  layout from two candidate floorplans judged at placement and global
  route (Release 1.6 Area Plan). Both macro rows keep their facing pairs,
  with channels of 10 um and the FIFO channel at 20 um, and the AHB-Lite
  gap of the north row is 22.29 um.
* The macro grid's M5 straps stand at 2.70 um instead of 5.40 um, which
  holds the drop at the IFFT register files within 3% on the denser core.
* Every pin keeps its name, layer, side and order along its side, and each
  side's pins are placed on the new outline by the rule of Marietta-DMX
  Floorplan, Clocks and Scan, section 1.3.
* Each read data input's port buffer stands at the legal point nearest its
  pin, and each scan input has one. The ECO stage gives the first cell of
  each converter input the buffer that balances its setup at SS against
  its hold at SS and FF on the extracted wires (Release 1.6 Layout Runs).

The floorplan was reviewed before the final layout (Marietta-DMX Design
Review, section 8).

4.2 What Changes for the Top
----------------------------

The LEF (size and pin positions), the GDS, the netlist, the SPEF, the
timing models and constraints of both grades, power and IR drop are new
(Marietta-DMX Integration Datasheet, section 8.4). The die is 243.81 by
155.52 um, and the pins of each side lie in the regions of the datasheet's
section 4.1. The spare plan gives 45 clusters on the smaller core.

4.3 What Stays
--------------

The function, the RTL, the testbench, the throughput of 2.0 converter
samples per core cycle, the pin names, layers, sides and order along each
side, the clock targets, the port budgets, the scan chains' ports and
lengths and the spare plan's rule are those of release 1.5.

4.4 Building the Releases
-------------------------

Release 1.6 is commit ``2259576`` (tag ``v1.6``). ``make release`` in a
worktree of that commit builds it from the RTL to GDS, writes its views of
both grades, runs the whole sign-off of each grade with the release bars
and then the own checks. Release 1.5 is commit ``7b23ace`` (tag ``v1.5``),
built the same way, as are the earlier releases from their commits
(section 5.4).

4.5 Signed-off Figures
----------------------

The figures of release 1.6 are given below, from the whole sign-off runs
sig1250e1 and sig1062e1 of run e1 and from the project's checks of that
layout (Release 1.6 Layout Runs, Release 1.6 Area Plan, section 10).

=====================================  ============  ============  ============
Figure                                 1.25 GHz      1.0625 GHz    Limit
=====================================  ============  ============  ============
Die area                               37,917 um2    37,917 um2    goal 39,000
                                                                   um2
Utilization at the first placement     64.8%         64.8%         64% within
                                                                   2 points
Setup slack, both modes, SS/TT/FF      +11.2 ps      +152.4 ps     >= 0
Hold slack, both modes, SS/TT/FF       +1.6 ps       +1.6 ps       >= 0
Power on the sustained workload (TT)   100.8 mW      86.0 mW       goal 104.0 /
                                                                   88.0 mW
Static IR drop, worst rail             2.00%         1.70%         3%
Cell area                              9,880.2 um2   9,880.2 um2   goal 10,100
                                                                   um2
Insertion delay, clk_core, latest SS   313.0 ps      313.0 ps      350 ps
Crossing mismatch, SS / FF             37.5 / 26.1   37.5 / 26.1   50 ps (own
                                       ps            ps            aim 40)
Clock slew at registers, SS / FF       41.7 / 28.6   41.7 / 28.6   60 ps
                                       ps            ps
SLVT share of cells                    4.1%          4.1%          35%
=====================================  ============  ============  ============

4.6 Known Limitations of Release 1.6
------------------------------------

The limitations of release 1.5 in section 5.6 still hold, except those that
this release removes: the hclk phase at 0.8 ns and the derived
``pl_ready`` bound, which the host crossing runs now cover (Marietta-DMX
Top-Level Verification, section 11), and the converter inputs' 1.2 ps of
setup at SS.

* The converter inputs keep 1.6 ps of hold at SS in sign-off at both
  grades (6.6 ps in the flow's own extraction). Their window at SS is about
  12 ps at 1.25 GHz, less than one hold buffer there, and the ECO stage
  places it by the choice of each input's first cell on its own
  extraction.
* The div4-to-div2 crossing is 37.5 ps at SS, inside the own aim of 40 ps
  with 2.5 ps to spare.
* The converter-input registers stand where timing-driven placement puts
  them, up to about 24 um from their pins. Putting them at their pins
  moved the window to a setup miss with the branch offsets of release 1.5
  and was not taken.
* The project's path record did not finish at SS on the final layout:
  its timer's search for setup paths from the symbol-buffer macros to
  clk_div2 did not end, and the cause was not found. No path record of the
  final layout was written; the worst paths by clock from sign-off's
  reports stand in (Release 1.6: Release Run, section 5). The path record
  reads hold at FF only, and the finish stage reports a negative slack
  without stopping.
* The simulator runs of ``tests/run_bench.sh --simulator`` and
  ``tests/power`` compile the testbench's modules before any file that
  sets a time unit, so their inputs change at the clock edge instead of
  0.1 or 0.4 ns after it. Sign-off's bench runs in Verilator are not
  affected.
* Power and paths through the macros rest on their typical-only views and
  the stated power of the limits.

5. Release 1.5
==============

5.1 Change
----------

Release 1.5 adds a 1.25 GHz speed grade (2.5 GS/s, clk_div2 at 625 MHz,
clk_div4 at 312.5 MHz) to the block of release 1.4. One layout is signed
off at both grades, with the function, RTL, testbench, outline, pins and
pin order of release 1.4. The bands sit on 312.5 MHz channels at the new
grade, with the filter bank's coefficients unchanged.

* The headroom plan found no cone that needs an RTL change
  (runs/headroom_1.5.rst). The IFFT carry chains that missed by up to
  204 ps at 1.25 GHz on the release 1.4 layout meet once synthesis is given
  the new grade's constraints, so rtl/ is that of release 1.4 and every
  latency and pipeline depth stays.
* Synthesis and layout are closed with the constraints of the 1.25 GHz
  grade. Those of each grade are in constraints/, the 1.25 GHz file
  written from the 1.0625 GHz one with only the core period changed.
* The registers at the converter and payload ports hang on clock branches
  of their own, and the converter inputs' branch arrives before the mean at
  both corners, so that the 188 ps left inside the block at 1.25 GHz hold
  both their setup and their hold (Marietta-DMX Floorplan, Clocks and Scan,
  section 2.4). The IFFT's clock gate stands at the tree root, and the macro
  and port clock branches are balanced again on routed wires.
* The shift constraints hold no path from the converter inputs, which
  reach only scan flop data pins that scan_en deselects.

The change was reviewed before the layout was settled (Marietta-DMX Design
Review, section 7).

5.2 What Changes for the Top
----------------------------

The netlist, SPEF, timing models and hand-off netlist are new, from a new
layout of the same floorplan. The views come in both grades: functional
constraints and timing models ``marietta_dmx_func_{ss,tt,ff}`` at
1.0625 GHz and ``marietta_dmx_func1250_{ss,tt,ff}`` at 1.25 GHz, and the
shift constraints and models ``marietta_dmx_shift_{ss,ff}`` for both. The
top picks the grade's functional views; every port budget and uncertainty
is the same in ps at both grades. The register behind ``pl_ready`` drives
the port and, through ``pl_ready_internal``, the gate that qualifies
``pl_valid``. Power and IR drop at each grade are given in section 5.5.

5.3 What Stays
--------------

The function, the RTL, the throughput of 2.0 converter samples per core
cycle, the LEF (equal to the 1.1 abstract), pins and pin order, outline,
rows, macro places and power grid (equal to the 1.1 frame), the spare cell
plan of release 1.2, the scan chains' ports and lengths, the clock targets
and the port budgets are those of release 1.4.

5.4 Building the Releases
-------------------------

``make release`` on main builds release 1.5 from the RTL in rtl/ to GDS,
writes its views of both grades, runs the whole sign-off of each grade with
the release bars (signoff/marietta_dmx.toml and
signoff/marietta_dmx_1250.toml) and then the own checks. Release 1.4 is
commit ``7b4769d``, built from a worktree of that commit with ``make
release``, as are releases 1.3, 1.2, 1.1 and 1.0 from commits ``bd7de62``,
``aa37a51``, ``fdaff71`` and ``1234884``.

5.5 Signed-off Figures
----------------------

The figures of release 1.5 are given below, from the whole sign-off run
sig1250 of build b12 and sig1062 of build b13, a rebuild whose final DEF
equals b12's, with the timing checks rerun on the final constraints as
sig1062c, and from the project's checks of that layout (runs/layout_1.5.rst,
runs/release_1.5.rst).

=====================================  ============  ============  ============
Figure                                 1.25 GHz      1.0625 GHz    Limit
=====================================  ============  ============  ============
Setup slack, both modes, SS/TT/FF      +1.2 ps       +142.3 ps     >= 0
Hold slack, both modes, SS/TT/FF       +10.2 ps      +10.2 ps      >= 0
Power on the sustained workload (TT)   101.2 mW      86.3 mW       goal 104.0 /
                                                                   88.0 mW
Static IR drop, worst rail             2.89%         2.46%         3%
Cell area                              9,925.5 um2   9,925.5 um2   goal 10,100
                                                                   um2
Insertion delay, clk_core, latest SS   325.3 ps      325.3 ps      350 ps
Crossing mismatch, SS / FF             35.7 / 30.0   35.7 / 30.0   50 ps (own
                                       ps            ps            aim 40)
Clock slew at registers, SS / FF       37.9 / 23.7   37.9 / 23.7   60 ps
                                       ps            ps
SLVT share of cells                    4.1%          4.1%          35%
=====================================  ============  ============  ============

5.6 Known Limitations of Release 1.5
------------------------------------

The limitations of release 1.4 in section 6.6 still hold, except those that
this release removes: the hand-off model misses (none in either grade) and
the 77.3 ps clock slew at the IFFT line macro pins (41.2 ps).

* The converter inputs keep 1.2 ps of setup at SS at 1.25 GHz in sign-off
  (0.4 ps in the path record). Their window between the 612 ps budget and a
  hold check from 0 ps is about 30 ps at that grade; the layout places it,
  and any change of the layout must be judged there first.
* At 0.8 ns the testbench's hclk is exactly five core periods, so its phase
  against the core clock does not drift through every offset as it does at
  0.941176 ns. Each core phase of a div4 period is still reached.
* The bound on ``pl_ready`` after a core reset (37 core cycles at
  1.25 GHz) is derived from the RTL and not simulated at either grade.
* Power and paths through the macros rest on their typical-only views and
  the stated power of the limits.

6. Release 1.4
==============

6.1 Change
----------

Release 1.4 recovers power and area on the function of release 1.3, with
no change of function, throughput or any target of the specification. It
is a full implementation from the RTL at the outline, pins and pin order of
releases 1.0 to 1.3, with the payload port hold of release 1.3 folded into
the RTL.

* Each clock pin of the 16 symbol-buffer macros, the 2 mapper table macros
  and the payload FIFO macro is driven by a clock gate of its own, enabled
  by that port's access in the cycle (Marietta-DMX Specification, section
  8.1). The macros were clocked at every edge before and charge their clock
  energy whether enabled or not. The IFFT line register files, used at
  every edge of the IFFT's gated clock, keep it.
* The hold buffers are fixed at their causes (Hold Buffers by Cause): the
  layout's hold repair acts only at ends under its margin and times gate
  inputs one by one as the sign-off timer does, the scan chains are
  reordered by clock tree leaf, the margins come from the measured
  difference to sign-off's timing, and a delay chain on the host
  multiplexer's test input brings the host registers to the core port's
  clock arrival in test mode.

The change was planned from the power of release 1.3 (runs/power_plan.rst)
and reviewed before the layout (Marietta-DMX Design Review, section 6).

6.2 What Changes for the Top
----------------------------

The netlist, SPEF, timing models and hand-off netlist are new, from a new
layout of the same floorplan. The 20 macro gates are ICGx8DC cells named
``*.u_gate.u_icg``, ``u_front_end.u_fifo.u_write_gate.u_icg`` and
``u_front_end.u_fifo.u_read_gate.u_icg``, each beside its macro, with their
test enable on ``scan_en``. In test mode the host registers are clocked
about 100 ps later than in release 1.3, through six buffers on the host
multiplexer's ``scan_clk`` input (``hclk_test_delay_*``). The scan chains
keep their ports, count and lengths, and their order within each tree leaf
changes. Power on the sustained workload and the IR drop are given in
section 6.5.

6.3 What Stays
--------------

The function, the throughput of 2.0 converter samples per core cycle, the
LEF (equal to the 1.1 abstract), pins and pin order, outline, rows, macro
places and power grid (equal to the 1.1 frame), the spare cell plan of
release 1.2, the clock targets and the timing at the ports are those of
release 1.3. The functional ``hclk`` path is unchanged.

6.4 Building the Releases
-------------------------

``make release`` on main builds release 1.4 from the RTL in rtl/ to GDS,
writes its views, runs the whole sign-off with the release bars and then
the own checks. Releases 1.3, 1.2, 1.1 and 1.0 are commits ``bd7de62``,
``aa37a51``, ``fdaff71`` and ``1234884``, each built from a worktree of its
own commit with ``make release``. The ECO stages of releases 1.1 and 1.3
live in those commits only.

6.5 Signed-off Figures
----------------------

The figures of release 1.4 are given below, from the whole sign-off run
sig5 of build gate5, which the release run rel1.4 rebuilt byte for byte,
and from the project's checks of that layout (runs/layout_1.4.rst,
runs/release_1.4.rst).

=====================================  ===========================  ============
Figure                                 Value                        Limit
=====================================  ===========================  ============
Power on the sustained workload        86.0 mW (108.7 mW in 1.3)    goal 88.0 mW
Macro power, stated and views          51.0 and 15.8 mW             -
Hold buffers                           1,303 (4,588 in 1.3)         plan 2,100
Cell area                              9,883.6 um2                  goal 10,100
Setup slack, both modes, SS to FF      +54.8 ps (func, SS)          >= 0
Hold slack, both modes, SS to FF       +14.8 ps (FF)                >= 0
Macro gate enables, setup SS, hold FF  +563.7 and +66.8 ps          >= 0
Clock slew, TT (sign-off)              27.6 ps                      60 ps
Worst crossing mismatch, SS and FF     37.3 and 18.2 ps             50 ps
Static IR drop                         2.46%                        3%
Converter samples per core cycle       2.0, mixed sizes 2.0         2.0
=====================================  ===========================  ============

6.6 Known Limitations of Release 1.4
------------------------------------

The limitations of release 1.3 in section 7.6 still hold, except those that
concern its ECO (the used spare flop and the equivalence tool on the ECO
netlist), since release 1.4 has the port hold in its RTL. Added:

* Mutant 107 of the sign-off draw, a symbol-buffer gate enable stuck at 1,
  changes no port and survives the bench (control logic 19 of 20). The
  project's macro gate check fails on it (runs/macro_gates.rst).
* The six IFFT line macro clock pins hang, without a gate of their own, on
  branch buffers that drive up to four macro pins, and reach 77.3 ps of
  clock slew at SS. Only their view's limit of 227 ps, in sign-off's
  electrical check, holds them. Release 1.3 had 86.0 ps at a symbol-buffer
  pin.
* The hand-off model of ``pl_valid`` setup at func SS is 3.1 ps tighter
  than the netlist, and the model of ``scan_in[0]`` hold at shift FF 2.2 ps
  looser, both listed in signoff/pending (Integration Notes, section 9).
* The capture cycle of scan test is neither simulated nor timed. Macro
  contents are lost in scan shift, as before.
* The crossing mismatch of 37.3 ps at SS is nearer the own aim of 40 ps
  than in release 1.3 (19.3 ps), because each symbol-buffer macro gate's
  clock pin leads its macro pin by the gate's delay and the branch can only
  centre the two on the div4 readers.

7. Release 1.3
==============

7.1 Change
----------

Release 1.3 holds ``pl_ready`` low after a core reset until the first
configuration copy has loaded the band enables, so a source may send from
the first cycle after the reset and loses no symbol (Marietta-DMX Design
Review, section 5, and Marietta-DMX Interface, section 4.5). In release 1.2
the port opened two core cycles after the core reset, before the copy, and
a symbol that reached the mapper first was dropped whole (runs/reset_port.rst).
The advice to wait for STATUS.copy_pending before sending is withdrawn. The
behaviour after ``hresetn`` alone and the drops of bands that the
configuration leaves disabled are unchanged.

The change is a metal-only ECO on the signed-off 1.2 layout. The RTL change
stands as ``eco/port_hold.patch``, which make applies to a copy of the 1.2
RTL. Five spare cells of the 1.2 layout implement it: a spare flop on
``clk_div4`` holds the new ``port_closed`` register, an OAI22 makes its next
state, two BUFx2 carry its output across the die and an AO22 gates the next
state of ``pl_ready`` (Marietta-DMX Floorplan, Clocks and Scan, section
5.7). No cell is added, removed, moved or resized, the fill is that of 1.2,
and only the eleven touched nets are routed, on M2 to M4.

7.2 What Changes for the Top
----------------------------

The netlist differs from that of 1.2 in the connections of the five spares
and the eleven nets. The SPEF, the timing models and the hand-off netlist
are written from the ECO database, so they carry the new paths and the
changed parasitics of those nets. ``u_core_port.port_closed`` keeps its
spare's instance name, ``spare_coreport_flop0``, and is on no scan chain
(Marietta-DMX Integration Notes, section 6.1). The port's reset behaviour
is as above.

7.3 What Stays
--------------

Every base layer and every mask from V4 upwards are those of release 1.2:
the GDS comparison of 1.3 against 1.2 finds the masks V1, M2, V2, M3, V3 and
M4 changed and every other layer equal, M1 included. The LEF, pins and pin
order, the outline, rows, macro places, power grid and clock trees are
those of 1.2, and the LEF still equals the 1.1 abstract. The scan chains,
their lengths and order are unchanged.

7.4 Building the Releases
-------------------------

``make release`` at commit ``bd7de62`` first builds release 1.2 from its
RTL, byte for byte as before, then applies the ECO to the 1.2 final
database in ``build/eco2`` and builds the 1.3 views there. Releases 1.2,
1.1 and 1.0 are commits ``aa37a51``, ``fdaff71`` and ``1234884``, each built
from a worktree of its own commit with ``make release``.

7.5 Signed-off Figures
----------------------

The figures of release 1.3 are given below, from the whole sign-off run
eco2b of the ECO layout, the release run rel1.3 and the project's checks of
that layout (runs/eco_1.3.rst, runs/release_1.3.rst).

=====================================  ===========================  ==========
Figure                                 Value                        Limit
=====================================  ===========================  ==========
Setup slack, both modes, SS to FF      +57.3 ps (func, SS)          >= 0
Hold slack, both modes, SS to FF       +7.6 ps (shift, FF)          >= 0
Spare flop to ``pl_ready``, SS         +440.4 ps                    >= 0
Clock slew, TT (sign-off)              28.4 ps                      60 ps
Worst crossing mismatch, SS and FF     19.3 and 14.9 ps             50 ps
Static IR drop                         2.47%                        3%
Power on the sustained workload        108.7 mW                     -
Converter samples per core cycle       2.0, mixed sizes 2.0         2.0
Spares used, cells added or changed    5, 0                         plan 5, 0
Nets rerouted against 1.2              11                           plan 11
Masks changed against 1.2              V1, M2, V2, M3, V3, M4       -
=====================================  ===========================  ==========

7.6 Known Limitations of Release 1.3
------------------------------------

The limitations of release 1.2 in section 8.6 still hold, except those
corrected below.

* A band that is enabled and never sent a symbol is now covered by the run
  ``silent_band``, and the bench checks that bands still waiting start
  together after a band has started alone.
* With ``hresetn`` held low after a core reset the payload port stays
  closed until ``hresetn`` is released and its copy is done. Release 1.2
  took the payload and dropped it (Marietta-DMX Design Review, H3).
* Register writes presented back to back without a gap hold the copy, and
  with it the port, for as long as they last (H9). No run covers it, nor a
  second core reset before the first copy (H8), which the port model covers.
* The bench bounds the rise of ``pl_ready`` from the ``hclk`` side with 5 to
  12 ns of slack, so a port opening a few core cycles early would pass it.
* The used spare flop holds ``u_core_port.port_closed`` under its spare name
  and is on no scan chain.
* The team's equivalence tool gives no answer on the ECO's final netlist.
  Sign-off's equiv and rtl checks prove it equal to the patched RTL.

8. Release 1.2
==============

8.1 Change
----------

Release 1.2 is a full implementation from the RTL of the function of
release 1.1, with four changes that a top taking the block into a chip
revision needs.

* The ring close rule of release 1.1 is part of the RTL, no longer an ECO.
* The block can no longer stop on a payload order that its port accepts.
  In release 1.1 a band whose ring filled before another enabled band's
  first symbol held the one mapper for good (runs/start_rule.rst). A band
  whose four slots are closed now starts alone (Marietta-DMX Specification,
  section 4.4.7). The change was reviewed before it was built, together
  with every other state in which payload could wait (Marietta-DMX Design
  Review, section 4).
* The eight scan chains are balanced to 1,588 or 1,589 flops, with a
  lock-up latch at each of the three changes of clock tree, so a pattern
  loads in 1,589 shift cycles instead of 2,245 (Marietta-DMX Integration
  Notes, section 6).
* The layout holds 53 clusters of spare cells, 848 gates and flops with
  their tie cells, for fixes in the metal layers alone (Marietta-DMX
  Floorplan, Clocks and Scan, section 5).

The flow also changed in three places that the layout needs: the core clock
multiplexer is its SLVT gate, macro clock feeds are sought up to 250 um
away, and the pins are placed from a plan taken from the 1.1 abstract
(runs/layout_1.2.rst).

8.2 What Changes for the Top
----------------------------

The netlist is new: it is synthesized from the 1.2 RTL and placed and routed
afresh, with new instance names for every cell that synthesis and the flow
name, and with the spare cells and lock-up latches. Every hand-off view is
written from the 1.2 database (Marietta-DMX Integration Notes, section 8).
The chain lengths and their parity changed, and chain 4 and chain 7 each
cross clock trees through lock-up latches. The scan ports, their order and
their use are unchanged.

8.3 What Stays
--------------

The die and core outline, the 153 pins with their layers, order and shapes,
the rows, the macro places and the power grid are those of releases 1.0
and 1.1. ``make lef-compare`` holds the outline and pins of the hand-off LEF to
the 1.1 abstract, and ``make frame-compare`` holds the die, rows, macro
places and power grid of the final DEF to the 1.1 final DEF (both in
tests/fixtures). The ports, registers seen at the ports, clocks, resets,
constraints, exceptions and the service rule of section 4.4.10 of the
specification are unchanged, so the top's constraints and floorplan carry
over.

8.4 Building the Releases
-------------------------

Release 1.2 is commit aa37a51 (tag v1.2), and main still builds its
layout as the base of release 1.3. Releases 1.0 (commit 1234884) and 1.1
(commit fdaff71) are built from their commits in a worktree of their own,
where ``make release`` rebuilds 1.0 and, at 1.1, the ECO on it:

.. code-block:: text

   git worktree add ../marietta-dmx-1.1 fdaff71
   cd ../marietta-dmx-1.1 && make release THREADS=8

8.5 Signed-off Figures
----------------------

The figures of release 1.2 are given below, from the whole sign-off run
int2 of the layout of run int1 and the project's checks of it.

=====================================  ===========================  ==========
Figure                                 Value                        Limit
=====================================  ===========================  ==========
Setup slack, both modes, SS to FF      +57.3 ps (func, SS)          >= 0
Hold slack, both modes, SS to FF       +7.8 ps (shift, FF)          >= 0
Clock slew, TT (sign-off)              28.4 ps                      60 ps
Worst crossing mismatch, SS and FF     19.3 and 14.9 ps             50 ps
Static IR drop                         2.47%                        3%
Power on the sustained workload        108.7 mW                     -
Converter samples per core cycle       2.0, mixed sizes 2.0         2.0
Scan shift cycles per pattern          1,589 (15.89 us)             -
Spare cells                            848, 1.36% of the cells      1 to 2%
Synthesized cells (function only)      54,149                       100,000
=====================================  ===========================  ==========

8.6 Known Limitations of Release 1.2
------------------------------------

The limitations of releases 1.1 and 1.0 in sections 8.4 and 9.5 still hold,
except those corrected below.

* The block no longer stops when one band's ring fills before another
  band's first symbol. A band that is enabled but never sent a symbol still
  holds back the start of the others until their rings are full, and keeps
  fewer symbols than that in their rings until its first symbol comes or it
  is disabled (Marietta-DMX Design Review, S4). No run covers that case.
* The bench checks that a band starting alone has a full ring, but not that
  the bands still waiting then start together, which only the exact
  comparisons of the other runs see.
* The service rule of section 4.4.10 of the specification is unchanged and
  still rests on the schedule model and bench cases.
* The 1.1 ECO's size and the clock slew of 59.1 ps at its new flop are gone
  with the full implementation (28.4 ps at TT).
* The hand-off models of 1.2 agree with the netlist on every port check,
  the ``pl_valid`` setup at func SS included (0.4 ps apart). The cause of
  the earlier 2.5 ps miss, the model writer's output load while it builds
  input arcs, is still in the writer.
* Hold in shift mode at FF is +7.8 ps on a scan input, where the flow's
  hold repair works against a reference that differs from sign-off's.
* The spare cells are RVT and the smallest sizes, and the library has no
  MUX2, so a multiplexer is built from an AO22 and a spare inverter.

9. Release 1.1
==============

9.1 Change
----------

Release 1.1 serves four bands of any mix of sizes from 64 to 512 points,
which release 1.0 did not. A 64-point band beside larger ones kept one
symbol in each slot of its ring, its requests held the one mapper, and the
bands ran dry (runs/mixed_sizes.rst). Release 1.1 closes a band's open slot
when the samples ahead of its reader fall below the grant-to-written time
of the slot's size plus 16 cycles, and the specification states the service
rule that follows (Marietta-DMX Specification, sections 4.4.3 and 4.4.10).
The change was reviewed before it was built (Marietta-DMX Design Review,
section 3).

The change is a functional ECO on the routed database of release 1.0. Its
files stand at the release commit fdaff71. The RTL patch is
eco/ring_close_rule.patch, applied by make to a copy, and the
ECO script flow/eco1.tcl copies the changed registers' cones into the 1.0
final database, places the new cells beside them and reroutes the touched
nets. ``make release`` builds the 1.0 database, applies the ECO, writes the
views of both, and runs the whole sign-off of each configuration with the
release bars, then the project's own checks of both. The run table
(Marietta-DMX Runs, section 1) names the commit and the run of the release,
and runs/release_1.1.rst holds its record.

9.2 What Stays
--------------

The die and core outline, the 153 pins with their order and shapes, the
power grid, the macros and the clock tree of release 1.0 are kept.
Sign-off's frozen check holds pins, pin order, outline and clock tree to the
1.0 database, with the 200 new flops on existing leaf nets as its only
exception, and the 1.1 LEF equals the 1.0 LEF in outline and every pin
shape, so a top that placed release 1.0 keeps its floorplan. The constraints,
the ports, the registers seen at the ports and the scan ports are unchanged.
The scan chains are longer by the new flops, which were stitched into them
in the ECO.

9.3 Signed-off Figures
----------------------

The figures of release 1.1 are given below, from the whole sign-off run
eco1a of the ECO layout and the project's checks of it. The release run
on a clean clone repeats them within sign-off's record bound of 2%.

=====================================  ===========================  ==========
Figure                                 Value                        Limit
=====================================  ===========================  ==========
Setup slack, both modes, SS to FF      +43.2 ps (func, SS)          >= 0
Hold slack, both modes, SS to FF       +7.8 ps (shift, FF)          >= 0
Static IR drop                         2.47%                        3%
Power on the sustained workload        108.6 mW                     -
Converter samples per core cycle       2.0, mixed sizes 2.0         2.0
UNDERRUNS in the mixed-size run        0 in every band              0
Cells added and nets rerouted by ECO   4,431 and 11,506             goals
=====================================  ===========================  ==========

9.4 Known Limitations of Release 1.1
------------------------------------

The limitations of release 1.0 in section 10.5 still hold, except those
corrected below.

* The mixed-size limitation of 1.0 is removed for sources that keep the
  service rule. The rule rests on a schedule model and two bench cases, not
  on a closed derivation, and it excludes table accesses during play, size
  or CP changes within a playing band and sources that fill one band's ring
  before another band's first symbol, which the design does not prevent.
* The ECO changed 4,431 cells for a change of a few hundred cells' worth of
  RTL, because the new synthesis of the module restructured its logic. The
  cones of 736 registers were replaced, and the rest of the design is
  untouched and proved equal.
* The clock slew at TT reaches 59.1 ps of the 60 ps limit at a new flop.
* The hand-off models of both releases now agree with their netlist within
  tolerance on every port but one, the setup of ``pl_valid`` at func SS, on
  which they are 2.5 ps tighter (signoff/pending). The models carry the
  divided clocks as generated-clock groups, which OpenSTA reads with
  unchanged arcs but does not turn into clocks.
* The bench's clip check now covers every band's clip excess in the first
  loop frame (Marietta-DMX Verification Plan, section 9.2), and the routed
  path record covers scan shift mode.

10. Release 1.0
===============

10.1 Release
------------

Release 1.0 of Marietta-DMX is the flat ASAP7 block ``marietta_dmx`` of run
full5: the frozen RTL of commit ``93469dc``, laid out by the flow of commit
``3d7edda`` on a core of 265.464 by 166.320 um (die 46,036 um2) with 22
macros, three related clocks from one root and eight scan chains. The
release is signed off by ``make release`` on a clean clone, which rebuilds
the layout from the RTL, writes the hand-off views and runs the whole
sign-off with its release bars, then the project's own checks. The run
table (Marietta-DMX Runs, section 1) names the commit and the run of the
release.

10.2 Content
------------

The release holds the items below. The views are built from the checkout
by ``make handoff`` and are not committed.

==========================  ==========================================================
Item                        Where
==========================  ==========================================================
RTL                         rtl/, one module per file, macros behind wrappers
Reference model and cases   model/, tests/cases/ (generated)
Testbench                   tb/, tests/ (unit, scan, reset, start-state runs)
Constraints                 constraints/ (functional and shift modes)
Flow                        flow/, scripts/, tools/ (synthesis to GDS, own checks)
Sign-off configuration      signoff/ (locked limits and the project's settings)
Specification and notes     doc/ (specification, interface, floorplan, verification,
                            design review, integration notes, this page)
Run records                 runs/ (run table, sign-off, clock balance, routed paths,
                            hand-off models)
Hand-off views              build/handoff: GDS, LEF, netlist, SPEF, constraints of
                            both modes, Liberty models, manifest
==========================  ==========================================================

10.3 Signed-off Figures
-----------------------

The figures of run full5 are given below. The release run on a clean clone
repeats them, and its record is given in the run table.

=====================================  ===========================  ==========
Figure                                 Value                        Limit
=====================================  ===========================  ==========
Setup slack, both modes, SS to FF      +44.7 ps (func, SS)          >= 0
Hold slack, both modes, SS to FF       +7.9 ps (shift, FF)          >= 0
Insertion delay, clk_core / divided    341.7 / 360.7 ps (SS)        350 / 420
Skew within a domain                   23.1 ps (clk_div2, SS)       80 ps
Crossing arrival mismatch              21.2 ps (SS), 10.5 ps (FF)   50 ps
Die area                               46,036 um2                   46,036 um2
Static IR drop                         2.47%                        3%
Power on the sustained workload        108.5 mW                     -
Converter samples per core cycle       2.0                          2.0
=====================================  ===========================  ==========

10.4 Estimates
--------------

The macros have typical-only timing views, so every path into or out of a
macro is timed on that view with a 10% derate at every corner, and the
slack of those paths is an estimate. The macro power is the stated 2.5 mW
for each fakeram_256x64 and 1.5 mW for each register file, 89.4 mW of the
108.5 mW, so power and IR drop are estimates too. The macros have no layout,
so their cells in the GDS are empty and the top merges their layouts.

10.5 Known Limitations
----------------------

The limitations below are known at release. Each is described further in
the document or record given with it.

* The cell count is 52,942 after synthesis, 6% over the planned 50,000 at
  the smallest accepted FILTER_TAPS of 3, because the IFFT and the symbol
  buffers came out larger than planned (runs/synthesis_counts.rst).
* Sign-off's DRC deck runs on 98 of the die's 486 windows, and the kit has
  no LVS deck, so LVS traces metal and vias to the cell pins without
  extracting devices.
* The RTL-to-netlist check of sign-off rests 1,036 of 39,518 compare points
  on 20,000 random cycles rather than a proof, and compares with
  ``scan_en`` at 0 only. The project's equivalence proof runs with the
  control rule off, so clock glitches and crossings are not judged by it.
* Two mutants of the all-modules draw survive and are argued unreachable
  (Marietta-DMX Verification Plan, section 8).
* A netlist with one XOR2 of band 3's clip excess logic turned into an
  XNOR2 passed all eleven bench runs, and the reason was not analysed
  (Marietta-DMX Verification Plan, section 9.2).
* Verilator starts 73 registers that drive module outputs at zero whatever
  start is asked for, so only the simulator's start-state runs cover them
  (section 10 of the same plan). The simulator's two-state start option is
  marked as a trial by the tool.
* A 64-point band mixed with a 512-point band ran dry in trials, and the
  specification states no rate for such a mix, so no run covers it. The
  bench does not toggle ``scan_clk`` or exercise the test mode, which the
  scan shift simulation of the netlist covers instead.
* The hand-off Liberty models do not carry the divided clocks as
  generated-clock groups, which the model writers cannot write. They are
  defined in the hand-off constraints of the netlist. No view models
  shift-mode capture, and the views have not been timed at a chip top.
* ``make handoff-check`` fails on 12 port checks of the models against the
  netlist (record Hand-off Models Against the Netlist). In shift mode the
  models' hold checks of ``scan_in`` are up to 5.5 ps looser than the
  netlist's, on the unsafe side, and the cause was not found, so the top
  must time the scan inputs in shift mode with the netlist. The setup check
  of ``pl_valid`` at SS is 2.2 ps tighter. In functional mode the top's
  constraints leave ``rst_core_n`` and ``scan_in`` untimed, with the reasons
  given in the integration notes, section 5.1.
* The layout stages time gate inputs that carry one signal as switching
  together, the router's default, which shortens early delays against the
  sign-off timer. Hold repair in the flow is therefore a few picoseconds
  optimistic, and the sign-off run is the judge of hold.
* One macro clock group (the IFFT line memories of stage 2) found no tree
  net whose arrival suits it at both corners and stays 20.9 ps from the
  middle of its partners at FF (runs/clock_balance.rst). The check before
  routing holds the crossings only, because estimated clock wires read
  about 20 ps of insertion delay over the routed ones.
* The host and reset paths into ``u_core_port`` carry up to 13 hold
  buffers, which cost about 250 ps of setup on those paths. They keep
  190 ps or more, and trimming them is left open (runs/paths_full5.rst).
* The routed path record covers the functional mode, setup at SS and hold
  at FF, and selects crossing classes by instance names.
