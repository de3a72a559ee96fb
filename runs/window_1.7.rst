================================================
Release 1.7 Converter-Input Window
================================================

1. Window
=========

The converter inputs (``dac_strobe[1:0]``, ``dac_level[4:0]``) arrive 612 ps
after the mean clock arrival of the core registers at the latest and 0 ps
after it at the earliest, and each is captured by one port register on the
converter-input clock branch. In sign-off at 1.25 GHz the worst of them kept
+11.2 ps of setup and +1.6 ps of hold at SS on the release 1.6 layout (run
e1, sign-off run sig1250e1), and +1.8 ps of hold at TT.

The window of one input is the sum of its setup and hold slack at one corner.
The paths of ``dac_strobe[0]`` at SS in the sign-off reports of e1 (+11.2 ps
of setup, +3.3 ps of hold) give it as below. Clock reconvergence pessimism
is 0 on these paths, because the launch side is the reference register's
clock path, so the 5% derates of both clock paths are lost whole.

=====================================================  ==========
Term (SS, 1.25 GHz, ``dac_strobe[0]``)                  ps
=====================================================  ==========
period less the budget, 800 - 612                      188.0
setup and hold uncertainty, 28.2 + 8.0                 -36.2
setup and hold time of the register, 35.3 + 4.2        -39.5
reference register, late less early (326.5 - 279.6)    -46.9
port register, late less early (334.4 - 286.9)         -47.5
data path, late less early (73.7 - 70.4)               -3.3
window                                                 14.6
=====================================================  ==========

The own aim is 4 ps of setup at SS and 4 ps of hold at SS, TT and FF at each
of the seven inputs. The 1.0625 GHz grade shares the layout and its hold
checks, and has 141 ps more setup.

2. Means
========

Four means were weighed before the layout. Each moves the window, and only
shorter clock or data paths widen it.

* Offset of the converter-input branch. Its delay buffers move all seven
  inputs together. The seven windows of e1 are not centred alike (the least
  slack over the six checks ranged from 1.0 to 5.6 ps after the repair
  step), so one offset cannot place them all, and the window itself stays.
  Not taken. The branch keeps its release 1.6 buffers.
* Drive and threshold voltage of the cells between the port and its
  register. Each input passes two or three cells: the port buffer, the
  AND2 of the strobes and the hold buffers. Their 12 buffer or 9 AND2 masters
  move the data path in steps of 0.3 to 3 ps at SS, and the faster cells
  also shrink the data path's part of the window. Taken, for every cell on
  the path, with every choice timed at SS, TT and FF in sessions that equal
  sign-off's. Release 1.6 changed the port buffer alone and judged it on the
  router's own extraction, which read the hold at SS 5 ps high.
* Port registers at their pins. A shorter data path would allow an earlier
  port clock and so a smaller late-less-early spread at the register,
  estimated at 4 to 5 ps of window. It needs a new placement and clock
  tree, which would move every other group away from release 1.6, and run
  p1 of release 1.6 moved the window to a setup miss with the branch offsets
  kept. Not taken, because the cells alone reach the aim with 1.6 ps to
  spare.
* Wire. A detour adds delay on the hold side only, in steps below 1 ps,
  and reroutes neighbours. Not needed.

3. Step
=======

The ECO stage (flow/eco.tcl) writes its DEF and netlist after the repair
step and extracts them as sign-off does (flow/extract.tcl). Three timer
sessions, one a corner, then time every choice of masters for the cells of
each input, with the committed 1.25 GHz constraints, and give the setup and
hold slack of the register's data pin (flow/window_table.tcl). Each input
takes the choice with the largest least slack over the six checks, and of
choices within 0.25 ps of it the one that keeps the most present cells. The
changed cells are legalized and their nets routed again. A second round is
made only when an input comes within 1 ps of the aim, and the stage stops
when an input stays under the aim. In run cw1 the new wires moved
``dac_level[2]`` by 0.65 ps (setup at SS 7.23 ps in the table, 6.58 ps on
the routed layout) and every other input by less. The step judges each
choice at the register's data pin. The AND2 of each strobe also loads its
other input net (14 and 16 loads), which the step does not time, and the
final timing of the finish stage judges every group.

4. Results
==========

Run cw1 (final DEF ``ceedebc6ff84``) applied the step to the routed database
of e1, whose stages up to the ECO repair it rebuilt byte for byte. The first
version of the step made a second round, which changed no cell, and the
committed step made the same DEF in one round. The table gives each input's
choice and its slacks in sign-off run slk1250cw1 at 1.25 GHz, which ran the
slack check alone.

=============  ==========================================  ========  =======  =======  =======
Input          Cells (port buffer first)                   Setup SS  Hold SS  Hold TT  Hold FF
=============  ==========================================  ========  =======  =======  =======
dac_strobe[0]  BUFx4 R, AND2x2 SL, BUFx4 SL                8.8       10.4     8.8      11.9
dac_strobe[1]  BUFx4 L, AND2x6 L, BUFx4 SL                 8.3       8.9      8.8      12.9
dac_level[0]   BUFx2 R, BUFx4 R                            8.6       8.5      5.6      7.7
dac_level[1]   BUFx4 R, BUFx4 R                            7.4       13.0     8.2      9.5
dac_level[2]   BUFx4 R, BUFx4 R                            6.6       13.7     8.7      9.8
dac_level[3]   BUFx4 R, BUFx4 R                            7.8       12.6     7.9      9.3
dac_level[4]   BUFx2 L, BUFx4 L, BUFx4 L                   9.9       10.5     9.2      12.5
=============  ==========================================  ========  =======  =======  =======

The worst of the seven is 6.6 ps of setup at SS and 5.6 ps of hold at TT,
against 11.2 ps of setup and 1.6 ps of hold at SS and 1.8 ps of hold at TT
in release 1.6. The 1.0625 GHz grade (slk1062cw1) has the same hold and
147.8 ps of setup. Every other group kept its release 1.6 slack within
0.6 ps at both grades. The largest move is the hold of ``clk_core`` to
``clk_div2`` (``u_clock_gen.div2_first``), 0.6 ps less at SS and 0.5 ps
less at TT and FF (Release 1.7 Timing Correlation, section 5).
