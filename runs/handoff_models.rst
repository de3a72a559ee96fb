.. ============================================================================
.. handoff_models.rst : hand-off models checked against the block netlist
.. ============================================================================

====================================
Hand-off Models Against the Netlist
====================================

1. Run
======

The hand-off views of the 1.0 layout were written again from copies of the
final files of run full5 (build/final, database SHA-256 ``4d7cbec7b77d``)
and checked by ``make -j1 handoff handoff-check THREADS=4``. The call at
commit ``5ebfeb8`` took 13 minutes 41 seconds, and the call at ``9e0d4d2``,
which the manifest names, took 13 minutes 12 seconds. The two gave the same
slacks, since the second commit only adds the divided clocks to the
functional models. The machine was shared with other jobs.

Every constraint file was read without a warning, the LEF check passed for
all 151 signal pins and both supply pins, and the netlist sessions found the
same clocks and unconstrained scan-data pins as before. Both shift cases now
agree at every port. The one port check that still misses is the setup of
``pl_valid`` at func SS (section 4.2), so ``make handoff-check`` still ends
with an error.

The causes of sections 4.1 and 4.2 were found in scratch sessions of the
hand-off timer and the model writer on the same views at SS, with the
constraints changed as each table gives. Those sessions are not part of the
flow.

2. Model Comparison
===================

Section 2 is the table that ``scripts/handoff_check.py table`` wrote to
build/handoff_logs/models.rst in the second call, copied here with the path
of the build folder written as build/. Each slack is the worst over the
timed ports of the case, and a miss is a port check whose model slack
differs from the netlist's by more than 2 ps and 1%. A tighter miss is one
where the model is the more pessimistic. In functional mode ``rst_core_n``
and the eight ``scan_in`` ports are untimed on both sides, so 119 of the 128
ports are counted.

.. Written by scripts/handoff_check.py table (make handoff-check). Do not edit.

Layout: build/final, marietta_dmx.odb 4d7cbec7b77d. Commit: 9e0d4d202ef1.
Slacks and differences in ps. A difference is the model's slack less the netlist's.

========  =====  ==============  ============  ======================  =============  ===========  =====================  =============
Case      Ports  Setup, netlist  Setup, model  Worst setup difference  Hold, netlist  Hold, model  Worst hold difference  Misses
========  =====  ==============  ============  ======================  =============  ===========  =====================  =============
func_ss   119    44.0            44.3          2.5                     55.2           55.9         1.3                    1 (1 tighter)
func_tt   119    129.5           129.7         1.7                     32.0           32.6         0.9                    0 (0 tighter)
func_ff   119    169.6           169.7         0.9                     19.2           19.7         0.6                    0 (0 tighter)
shift_ss  136    6807.6          6807.9        3.1                     47.8           48.7         1.6                    0 (0 tighter)
shift_ff  136    7251.3          7251.4        1.1                     8.4            9.0          1.2                    0 (0 tighter)
========  =====  ==============  ============  ======================  =============  ===========  =====================  =============

Largest misses of each case (up to 5):

=======  ========  =====  =======  =======  ==========
Case     Port      Check  Netlist  Model    Difference
=======  ========  =====  =======  =======  ==========
func_ss  pl_valid  setup  176.453  173.923  -2.530
=======  ========  =====  =======  =======  ==========

3. Before and After
===================

The worst differences of each case before this change (the previous record,
views of commit ``fa1dbf6``) and after it are given below, in ps.

========  ============  ============  ============  ============  ==========
Case      Setup before  Setup after   Hold before   Hold after    Misses
========  ============  ============  ============  ============  ==========
func_ss   2.2           2.5           1.7           1.3           1 to 1
func_tt   1.3           1.7           1.3           0.9           0 to 0
func_ff   0.6           0.9           1.0           0.6           0 to 0
shift_ss  2.5           3.1           5.5           1.6           6 to 0
shift_ff  2.6           1.1           3.8           1.2           5 to 0
========  ============  ============  ============  ============  ==========

The hold checks of the long scan inputs moved from 3.2 to 5.5 ps looser
than the netlist at SS to 0.6 to 1.0 ps looser. Their setup checks in shift
mode moved from up to 2.5 ps tighter to up to 3.1 ps looser, which is within
the tolerance of 1% of a slack of 7.4 ns. The outputs of func SS moved by up
to 0.4 ps, because the clock pins are reindexed too (section 4.1).

4. Causes
=========

4.1 Hold of the scan inputs in shift mode
-----------------------------------------

The differences were removed one at a time, on the netlist and on the
model alike, with ``scan_in[5]`` at SS as the figure. Each step keeps the
steps above it, except step 3, which moved the figure away and was taken
back. The hold differences, model less netlist, are given below in ps.

====  ==========================================================  ============  ===================
Step  Both sides                                                  scan_in[5]    scan_in[1,4,5,6,7]
====  ==========================================================  ============  ===================
0     as handed off                                               5.53          3.20 to 5.53
1     no derates, the model written again                         4.17          1.93 to 4.17
2     ideal clocks as well, the model written again               4.19          2.43 to 4.19
3     port nets of the netlist lumped at their total capacitance  14.48         9.16 to 14.48
4     steps 1 and 2, and no driving cell on any input             -0.01         -0.02 to 0.00
====  ==========================================================  ============  ===================

Step 4 closes the gap, so the input delay reference was not tried. With the
derates and propagated clocks of the hand-off put back, leaving out the
driving cells alone gave -0.11 to 0.06 ps. A driver on ``scan_clk`` alone
gave -0.46 to -0.29 ps, and drivers on the scan inputs alone gave 3.18 to
5.51 ps, so the drivers of the data inputs make the gap.

The model writer builds each input table from an ideal ramp at the port,
and the timer adds the port wire's own slew to that ramp in full at the
first load. The scan-in wires are long, 1.95 kOhm and 12.1 fF for
``scan_in[5]``, whose wire gives 23.0 ps of slew at its first buffer with a
ramp of 0. In the sessions of step 2, a rising ramp of 53.8 ps therefore
reached that buffer with 76.8 ps, while the hand-off's BUFx4 on the
netlist's wire gave 58.6 ps at the port and only 64.6 ps at the buffer. The
model's data path was too slow, and its hold arc 8.5 ps too loose at SS, of
which the driver delay on the lumped pin gave 3.0 ps back.

The writer's session now lists the wire slew of every input, taken at its
loads with the ramp of 0, and the derate step reindexes each transition
axis of the model's tables by it. Each index point takes the value of the
ramp that gives the first load the same slew as a driven wire adding its
slew in quadrature. At ``clk_core`` this matches the netlist, whose driven
port gives 23.33 ps at the pin and 23.42 ps at the first clock buffer. The
largest wire slews are 23.6 ps at SS and 23.9 ps at FF (``scan_in[5]``).
The remaining hold difference of the scan inputs is 1.0 ps at SS and 1.2 ps
at FF, on the loose side, where the lumped pin gives the driver more delay
and less slew than the netlist's wire does.

4.2 Setup of ``pl_valid`` at func SS
------------------------------------

The same steps, with the setup of ``pl_valid`` at SS as the figure, are
given below in ps, model less netlist. Steps 1 to 5 did not close it, and a
sixth step was added.

====  ==========================================================  ============
Step  Both sides                                                  pl_valid
====  ==========================================================  ============
0     as handed off                                               -2.16
1     no derates, the model written again                         -2.50
2     ideal clocks as well, the model written again               -2.91
3     port nets of the netlist lumped at their total capacitance  -3.12
4     steps 1 and 2, and no driving cell on any input             -2.68
5     input delays without the reference arrival (424.0 and 0.0)  -2.68
6     ``pl_ready`` loaded to 46.08 fF in all in the netlist        0.04
====  ==========================================================  ============

The net of the output ``pl_ready`` also feeds pin B of the AND3 gate
``_082317_``, whose pin A is on the only path from ``pl_valid``, and the
timers take the slower of the gate's input slews. The model writer loads
every output at its maximum capacitance while it builds the input arcs, and
the maximum of ``pl_ready`` is 46.08 fF, against the 10 fF of the hand-off
constraints. Step 6 reproduces the writer's load in the netlist and leaves
0.04 ps. A maximum capacitance, a pin load or a fanout set on ``pl_ready``
in the writer's session left the arc unchanged, so it could not be fixed
there.

The model is therefore 2.5 ps more pessimistic than the netlist for the
setup of ``pl_valid`` with ``pl_ready`` at 10 fF, and exact at 46.08 fF. A
Liberty arc cannot depend on the load of another pin, and correcting the
arc to 10 fF would make it optimistic for any heavier load at the top, so
the model was left on the safe side. The reindexing of section 4.1 added
0.4 ps to this miss, because the model's clock pin now takes the driven
slew of ``clk_core`` (2.1 ps of wire slew at SS) in place of the writer's sum.

5. Divided Clocks in the Models
===============================

The derate step now gives each functional model an internal pin and a
``generated_clock`` group for ``clk_div2`` and ``clk_div4``, with
``master_pin`` ``clk_core`` and the edges of the netlist constraints
(1, 2, 5 and 1, 2, 9). The edges are used in place of a division ratio
because each divided clock is high for one core pulse only. The shift
models have no divided clock.

Each functional model was read with and without the groups in fresh
sessions of the hand-off timer. Both read without a message, and both gave
the same 524 timing arcs, the same worst slack at every port and the same
two port clocks. The timer defines no clock from the groups, so a top timed
in it must still define the divided clocks itself when it needs them.

6. Earlier Changes
==================

The changes below came before this run and still hold.

* The functional hand-off constraints of both views set a false path from
  ``rst_core_n`` and from ``scan_in[*]`` (Integration Datasheet, section
  5.1). In the first record these ports missed by 297.4 ps (reset at SS) and
  186.5 ps (scan inputs, setup).
* The model writer's session times the inputs of a gate one by one, as the
  sign-off does. Timed as switching together, the AHB hold arcs were up to
  14.5 ps tighter than the netlist (``ahb_haddr[10]`` at SS: 68.4 ps against
  82.0 ps in the netlist).
* The writer leaves the derates out of the clock-to-output arcs, so each
  late table is scaled by 1.05 and each early one by 0.95. Unscaled, the
  func SS model's outputs differed by 21.8 to 29.6 ps.

7. Checks on Broken Inputs
==========================

Each check of the hand-off was run once on a broken input in a scratch
folder, with the outcomes below. The last two rows are new in this run.

===================  ==============================================  ============================================
Check                Damage                                          Outcome
===================  ==============================================  ============================================
constraints          ``pl_ready`` written as ``pl_redy``             Warning 366 while reading and one output
                                                                     without delay reported, exit 1
constraints          ``dac_level`` left out of the converter inputs  five inputs without delay reported, exit 1
LEF                  ``dac_level[0]`` moved from M4 to M5            the pin, its layer and edge named, exit 1
derate step          constraints with an early cell derate only      refused, exit 1
model comparison     the unscaled func SS model                      139 misses, 104 of them on outputs, exit 1
top's exceptions     reset maximum delay deleted from a copy of the  "holds the reset exception 0 times", exit 1
                     block's functional constraints
unconstrained pins   a reset synchronizer D pin added to the func    check_setup fault reported, exit 1
                     SS netlist report
derate step          shift SS wire slew list without ``scan_in[5]``  "no wire slew of port scan_in[5]", exit 1
derate step          func SS constraints with the ``-edges`` of      "clk_div2 has no master clock on a port and
                     ``clk_div2`` deleted                            no edges", exit 1
===================  ==============================================  ============================================

8. Open
=======

The model comparison fails on the setup of ``pl_valid`` at func SS
(-2.53 ps, tighter), whose cause is given in section 4.2. The setup checks
of the long scan inputs in shift mode are up to 3.1 ps looser than the
netlist, within the tolerance. The views were not timed at a chip top, no
timer other than the hand-off timer read the divided-clock groups, and the
GDS was not merged with macro layouts, since the macros have no layout of
their own.
