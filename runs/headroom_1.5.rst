.. ============================================================================
.. headroom_1.5.rst : headroom plan of the 1.25 GHz grade
.. ============================================================================

===========================================
Marietta-DMX Release 1.5 Headroom Plan
===========================================

1. Plan
=======

Release 1.5 adds a 1.25 GHz grade (800 ps core period, clk_div2 at 1.6 ns
and clk_div4 at 3.2 ns) to the 1.0625 GHz block, signed off at both grades
from one layout. Every budget that the limits give in ps or ns stays, so the
grade takes 141.2 ps from each core period, 282.4 ps from each clk_div2
period and 564.7 ps from each clk_div4 period, and only 188 ps of a
converter port's core period remain inside the block.

Timed at 1.25 GHz, the release 1.4 layout misses setup in three groups of
cones (section 2): the W8 rotators and twiddle multipliers of IFFT stages 3,
6 and 9, the reads of the IFFT line macros into the stage 3 rotator, and the
seven converter inputs. The first two are carry chains that synthesis built
for the 1.0625 GHz period. Synthesized with the constraints of the new grade,
the same RTL meets them with more than 40 ps to spare after routing (section
3). No register stage, retiming or changed operator is needed, so the plan
changes no RTL, and every latency and pipeline depth of release 1.4 stays.

The converter inputs are a matter for the layout. Their setup time at SS and
their hold need at FF share a window of a few tens of picoseconds, which the
release 1.4 layout spent on four hold buffers. The plan puts the port
registers on clock branches of their own, balanced against the mean clock
arrival, and aims hold repair at those inputs at a smaller margin (section
3.3).

The targets of the release follow from the figures of section 4: power
at most 88.0 mW at 1.0625 GHz (the release 1.4 goal), at most 104.0 mW at
1.25 GHz, and a cell area of at most 10,100 um2, as for release 1.4.

2. Release 1.4 at 1.25 GHz
==========================

2.1 Runs
--------

Two runs time the release 1.4 layout (build gate5, final DEF
``d0060b5b5de5``) with the functional constraints of the new grade:

* Run plan15 is the path record of that layout
  (runs/paths_plan15_1250.rst), made by ``make path-record RUN=plan15
  GRADE=1250`` on the final netlist and SPEF, setup at SS and hold at FF in
  timer sessions of their own.
* Run plan15_signoff is ``signoff run signoff/marietta_dmx_1250.toml --only
  power,ir,slack`` on the same build. It failed setup at SS (-191.4 ps, 190
  endpoints) and at TT (-3.2 ps at ``dac_strobe[0]``), and passed power and
  IR drop.

2.2 Endpoints by group
----------------------

The table below gives the groups of run plan15 that miss, with the worst
slack (WNS), the sum of negative slack (TNS) and the failing endpoints at SS.
Every other group meets setup at SS, the worst by 23.4 ps (IFFT stage 8), and
every group meets hold at FF by at least 15.6 ps, in both modes.

================================  =========  ======  =========  =======
Group                             Endpoints  WNS ps  TNS ps     Failing
================================  =========  ======  =========  =======
clk_div2, IFFT stage 3                5,912  -169.2   -2,970.7       37
clk_div2, IFFT stage 6                1,472  -204.4   -9,377.2       75
clk_div2, IFFT stage 9                  371  -199.8   -5,664.4       40
Macro outputs, clk_div2                  78  -108.5   -2,219.1       35
Converter inputs                          7   -86.2     -574.2        7
================================  =========  ======  =========  =======

The crossing classes of the path record all meet at their real launch and
capture edges, the closest being the budget loop from clk_core into clk_div4
(+278.9 ps at SS in one core period) and the reset release from the core
clock (+194.5 ps). The payload ports meet by 84.6 ps (inputs) and 156.1 ps
(``pl_ready``), the converter outputs by 21.4 ps, the host ports by over
1 ns, and scan shift by over 4 ns at SS and 15.6 ps at FF.

3. Cones and Fixes
==================

3.1 IFFT rotators and twiddle multipliers
-----------------------------------------

Every failing endpoint of stages 3, 6 and 9 is a register of a W8 rotator or
of the first product register of a twiddle multiplier. The worst path runs
from the commutator's swap register of the stage before through the swap
multiplexer, the rotator's sum, constant product, rounding and saturation,
and ends 204.4 ps late. About 1.1 ns of it are chains of MAJ and FA cells
that ripple the carries. Synthesis sizes each carry network to the time the
constraints leave, and at the 1.882 ns period of clk_div2 it chose the
smallest.

Synthesized with the 1.25 GHz constraints (run syn1250), the same RTL has
55,145 cells against 54,806, the same area within 0.01%, and 4.5% SLVT cells
against 2.6%. Its own estimate, on ideal clocks and fan-out wires, misses
the 95% aim of clk_div2 by 43.5 ps at the twiddle multiplier of stage 3. The
layouts built from it meet every IFFT stage at SS after routing: run f3 by
41.9 ps (stage 6), run f5 by 104.8 ps. The cones need no register stage.

3.2 Line macro reads into the rotator
-------------------------------------

The 35 paths from the stage 2 line macros run through the commutator's
multiplexer into the stage 3 rotator, the same cone as in section 3.1 from
another start. They meet with the same synthesis, by 85.5 ps in run f3.

3.3 Converter inputs
--------------------

A converter input is timed from the mean clock arrival of clk_core with
612 ps of external delay at setup and none at hold. With its register at the
mean, 188 ps of the core period remain for the setup uncertainty (28.2 ps),
the register's setup time (17 ps with a sharp clock), the derates on the
clock of the reference register and of the capture register (about 33 ps at
SS, since no reconvergence credit is taken between them) and the data path.
That leaves about 90 ps of setup slack at SS with no hold delay. At FF the
same path misses hold by about 25 ps: the derates take about 20 ps, the hold
uncertainty 8 ps and the hold time 6 ps, against 10 ps of port buffer.

Each picosecond of hold delay at FF costs about 2.5 ps at SS, so the hold
need takes most of the setup slack. The release 1.4 layout had four hold
buffers there (174 ps at SS), after its stage margin of 16 ps. The clock
tree scales by only 1.6 from FF to SS, so a capture register that is clocked
earlier gains more hold at FF than it loses setup at SS.

The layout therefore

* takes the registers behind the converter and payload inputs and ahead of
  their outputs off the tree before it is built, and gives them three
  branches of their own, each balanced like the macro branches,
* aims the converter-input branch 25 ps before the mean at SS and 16 ps
  before it at FF, within sign-off's 5% of the period, and the other two at
  the mean,
* aims hold repair at the converter inputs at 4 ps above the sign-off need,
  in place of the stage's margin of 16 or 14 ps, by raising their minimum
  input delay in the layout's sessions alone (flow/port_hold.sdc), and
* balances every branch again on global routes and on extracted parasitics,
  since a branch with a long channel wire came out up to 20 ps earlier
  after routing than the tree stage had estimated.

4. Power, IR Drop and Area
==========================

Run plan15_signoff gave 100.9 mW on the workload at the 0.8 ns period, of
which 78.2 mW in the macros with the stated power of the new grade (2.95 mW
for each 256x64 macro and 1.77 mW for each register file), and a static IR
drop of 2.14% on VDD and 2.89% on VSS, at the IFFT stage 2 lower line macro.
At 1.0625 GHz the same layout drew 86.0 mW with 2.46% of drop (run sig5).

The new synthesis adds about 0.6% of cells and some SLVT leakage, for which
the plan allows 3 mW at 1.25 GHz and 2 mW at 1.0625 GHz, so the targets are
88.0 mW and 104.0 mW. The IR drop on VSS has 0.11 points to the 3% limit at
1.25 GHz. The power grid, die and macro places stay those of release 1.1
(checked by ``make frame-compare``), so the drop can only be held by where
the cells are placed.

The cell area of release 1.4 was 9,883.6 um2 against its goal of 10,100
um2. The new synthesis keeps its area, and the goal stays at 10,100 um2 at
both grades.

5. Targets
==========

==========================  ===============  ==============  ===============
Figure                      Release 1.4      1.0625 GHz      1.25 GHz
==========================  ===============  ==============  ===============
power_mw                    86.0             at most 88.0    at most 104.0
cell_area_um2               9,883.6          at most 10,100  at most 10,100
IR drop per rail            2.46%            at most 3%      at most 3%
Setup and hold slack        +54.8 / +14.8    at least 0      at least 0
Crossing mismatch (own aim) 37.3 ps          at most 40 ps   at most 40 ps
==========================  ===============  ==============  ===============

6. Built against Plan
=====================

The layout of release 1.5 is build b12 (runs/layout_1.5.rst). The table
below sets its whole sign-off at each grade (runs sig1250 and sig1062, the
second with its timing checks rerun as sig1062c on the final constraints)
against the plan.

==========================  ===============  ===============  ===============
Figure                      Plan             1.25 GHz, built  1.0625 GHz,
                                                              built
==========================  ===============  ===============  ===============
RTL change                  none             none             none
IFFT stages 3, 6, 9 at SS   meet without a   +51.0, +47.8,    +309.8 (worst)
                            register stage   +63.6 ps
Converter inputs, SS / FF   meet, in the     +0.4 / +15.3 ps  +141.5 / +15.3
                            layout           (record), +1.2   ps
                                             ps in sign-off
power_mw                    at most 104.0 /  101.2 mW         86.3 mW
                            88.0 mW
IR drop, worst rail         at most 3%       2.89%            2.46%
cell_area_um2               at most 10,100   9,925.5 um2      9,925.5 um2
==========================  ===============  ===============  ===============

Power rose by 0.3 mW over the release 1.4 layout at each grade (100.9 to
101.2 mW and 86.0 to 86.3 mW), less than the plan allowed, and the cell area
by 41.9 um2 (0.4%). The IR drop is unchanged in the second decimal at both
grades, since the macros set it. The converter inputs met as planned, but
by a margin of about a picosecond at SS at 1.25 GHz: the window that the
plan estimated at a few tens of picoseconds is spent mostly on the branch's
offsets and on the hold delay, and the layout keeps 15.3 ps of hold there.
