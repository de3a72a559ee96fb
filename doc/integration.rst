.. ============================================================================
.. integration.rst : datasheet of the block for the chip top
.. ============================================================================

==================================
Marietta-DMX Integration Datasheet
==================================

1. Design
=========

Marietta-DMX is one lane's transmit DSP. It is a flat hard block of
243.81 by 155.52 um with its own clock trees, power grid and scan chains,
and the chip top instantiates it four times, once per optical lane. Each
instance needs the core clock of its lane, the 250 MHz fabric clock for its
AHB-Lite slave, and the 100 MHz tester clock in scan shift. The core clock
runs at 1.0625 GHz or 1.25 GHz by speed grade. Both grades are one layout,
signed off at each, and their views differ only in the functional
constraints and timing models (section 8.1).
``make handoff`` writes the views of section 8 from the final layout, and
``make handoff-check`` checks them (Hand-off Models Against the Netlist).
The figures of this datasheet name the run that gave them. The views of run
full5 were last written with the hand-off scripts of commit ``9e0d4d2``.

2. Clocks
=========

The top drives the three clocks below on their ports. Their periods are given
in ps at each grade.

==========  ===========  ===========  ===================================================
Port        1.0625 GHz   1.25 GHz     Use
==========  ===========  ===========  ===================================================
clk_core    941.176      800.0        every converter and payload port register
hclk        4000.0       4000.0       AHB-Lite slave, 250 MHz, asynchronous to clk_core
scan_clk    10000.0      10000.0      every register, 100 MHz, only while ``test_mode``
                                      is high
==========  ===========  ===========  ===================================================

The divided clocks are made inside the block and are not ports. No port
register is on them, so the top times every converter and payload port on
``clk_core``. Both leave an ICG cell at the core root, and the netlist
constraints define them as generated clocks with the edges below, counted
on the core root (``u_core_mux.u_mux/Y``). Their rising edges coincide with
core edges, and each is high for half a core period, 470.588 ps at
1.0625 GHz and 400.0 ps at 1.25 GHz. The table gives their periods in ps at
each grade.

==========  ========================================  ===========  ===========  ===========
Clock       Defined on                                Edges        1.0625 GHz   1.25 GHz
==========  ========================================  ===========  ===========  ===========
clk_div2    ``u_clock_gen.u_div2_gate.u_icg/GCLK``    1 2 5        1882.352     1600.0
clk_div4    ``u_clock_gen.u_div4_gate.u_icg/GCLK``    1 2 9        3764.704     3200.0
==========  ========================================  ===========  ===========  ===========

The setup uncertainty is 3% of each clock's period at 1.0625 GHz (28.236,
56.471 and 112.942 ps on ``clk_core``, ``clk_div2`` and ``clk_div4``,
120 ps on ``hclk`` and 300 ps on ``scan_clk``). The 1.25 GHz grade keeps
these values in ps, which is 3.5% of its core clock periods. The hold
uncertainty is 8 ps on every clock at both grades.

``clk_core`` must run at its rated frequency while ``rst_core_n`` is low for
its minimum length (section 3) before ``hresetn`` is released, and whenever
the bus accesses the block. Otherwise the slave stalls. The ``hclk`` side sees
the core reset only through plain flops on the core root, so with
``clk_core`` stopped (lane PLL not yet locked, an unused lane, a loss of lock)
the core reset does not reach it. A register write that meets a copy in
flight, or any status or table access, then holds ``ahb_hreadyout`` low
until ``clk_core`` runs, which stalls the whole bus. The copy after
``hresetn`` is pending at once, so the first writes after it can stall. At
power-up the start state of those flops decides whether STATUS.core_reset
reads 1 and which of these accesses stall.

3. Resets
=========

The two resets are independent and can be asserted together or in any
order. Their minimum lengths are given below.

============  ===========================  ===================================================
Reset         Kind                         Minimum length
============  ===========================  ===================================================
rst_core_n    asserted asynchronously,     4 ``clk_core`` cycles, and 3 ``hclk`` cycles when an
              released through a           AHB access may be in flight
              three-flop synchronizer
hresetn       synchronous to ``hclk``      1 ``hclk`` cycle, released synchronously to
                                           ``hclk`` as AHB-Lite requires
============  ===========================  ===================================================

What each reset alone does is given in section 2.3 of the specification.

4. Ports
========

4.1 Port table
--------------

Each interface has its own edge and layer, as the table below gives. Pins
on the east and west edges stay within the middle band between the macro
rows. The budgets are the input and output delays allowed outside the
block, in and out alike, and every minimum is 0.

==============  =======  =====  ============================================  ========  ===================
Interface       Edge     Layer  Ports                                         Clock     Budget
==============  =======  =====  ============================================  ========  ===================
Converter       east     M4     ``dac_sample0``, ``dac_sample1``,             clk_core  612 ps
                                ``dac_valid``, ``dac_strobe``, ``dac_level``
Payload         west     M4     ``pl_data``, ``pl_band``, ``pl_sos``,         clk_core  424 ps
                                ``pl_valid``, ``pl_ready``
AHB-Lite        north    M5     ``ahb_*``, ``hresetn``                        hclk      2.0 ns
Host clock      north    M5     ``hclk``
Core clock      south    M5     ``clk_core``, on the centre line
Reset           south    M5     ``rst_core_n``, within 20 um of the centre    clk_core  100 ps, asynchronous
                                                                                        (section 5.1)
Test            south    M5     ``scan_in``, ``scan_out``, ``scan_en``,       clk_core  100 ps, functional
                                ``test_mode``, ``scan_clk``, within 20 um                mode only
                                of the centre
==============  =======  =====  ============================================  ========  ===================

The budgets are the same at both grades. The part of the core period left
inside the block is 329 ps at the converter ports and 517 ps at the payload
ports at 1.0625 GHz, and 188 ps and 376 ps at 1.25 GHz.

Every pin keeps the name, layer, side and order along its side that it has
had since release 1.1, and the pins of each side lie within the region
below. The regions and the spans of the final layout are given in um from
the south-west corner of the block.

=====  ====  =============================================  ==========================
Side   Pins  Region                                         Span, final layout
=====  ====  =============================================  ==========================
West   13    y 52.16 to 103.36                              y 52.236 to 53.388
East   25    y 52.16 to 103.36                              y 52.236 to 103.356
South  21    x 101.905 to 141.905, ``clk_core`` within      x 101.916 to 141.852
             1 um of x 121.905
North  92    x 134.48 to 152.77                             x 134.604 to 152.700
=====  ====  =============================================  ==========================

In scan shift every port is driven and sampled by the tester on
``scan_clk``, with 2.0 ns of each 10 ns period outside the block. Each input
is modelled as driven by a BUFx4_ASAP7_75t_R, and each output as loaded
with 10 fF.

4.2 Reference of the budgets
----------------------------

The block was signed off with each budget counted from the clock arrival at
the register nearest the mean arrival of that clock's registers. The top
meets the budgets when its own port registers are clocked at that arrival.
The hand-off constraints count each budget from the clock edge at the
block's clock pin instead, so that the netlist and the model read the same
numbers. An input delay is the budget plus the reference arrival, and an
output delay the budget less it, with the late arrival for ``-max`` and the
early one for ``-min``. This reproduces the block's own port timing exactly
at each corner. The reference arrivals of run full5 are given below.

==========  ======================  ======================  ======================
Clock       SS, late / early, ps    TT, late / early, ps    FF, late / early, ps
==========  ======================  ======================  ======================
clk_core    354.3 / 302.0           266.6 / 227.8           217.1 / 186.7
hclk        227.0 / 190.0           164.2 / 138.3           129.5 / 109.7
scan_clk    392.3 / 329.6                                   216.2 / 183.0
==========  ======================  ======================  ======================

Because these arrivals differ between corners and layouts, the hand-off
constraints are written for each mode and corner from the final layout.

5. Timing Exceptions
====================

5.1 Exceptions
--------------

The functional constraints hold the exceptions below, each with its reason
in the file. The shift constraints hold only the case analysis.

==============  ==============================================  ============================================
Exception       Constraint                                      Reason
==============  ==============================================  ============================================
Mode            ``test_mode`` and ``scan_en`` held at 0 in      port clocks selected, scan flops on their
                func and at 1 in shift                          data or scan inputs, clock gates functional
                                                                or open
Reset           ``rst_core_n`` bounded to one core period,      assertion is asynchronous and release goes
                941.176 ps at 1.0625 GHz and 800.0 ps at        through the reset synchronizer
                1.25 GHz, ignoring clock latency, no hold
                check
Host to core    ``hclk`` into the core clocks bounded to one    two-flop synchronizers, with the data beside
                core period, 941.176 ps at 1.0625 GHz and       them held for two cycles of the receiving
                800.0 ps at 1.25 GHz, ignoring clock latency,   clock
                no hold check
Core to host    the core clocks into ``hclk`` bounded to        same reason
                4000.0 ps at both grades, ignoring clock
                latency, no hold check
Scan outputs    false path to ``scan_out`` in func              read by the tester in shift mode only
==============  ==============================================  ============================================

The hand-off constraints of functional mode differ from the block's own in
two lines, which both the netlist and the model read.

==============  ==============================================  ============================================
Ports           Hand-off constraint                             Reason
==============  ==============================================  ============================================
``rst_core_n``  false path in place of the bound above          the spread to the synchronizer is closed in
                                                                the block's own sign-off, and a model arc
                                                                cannot carry a bound that ignores latency
``scan_in``     false path                                      with ``scan_en`` and ``test_mode`` held at 0
                                                                they reach only scan-data pins that no flop
                                                                selects, and are timed in shift mode
==============  ==============================================  ============================================

The top therefore treats ``rst_core_n`` as an asynchronous input. It must
deliver a glitch-free release that holds for the minimum length of
section 3, and it must keep its own delay to the pin within the 100 ps of
section 4.1, counted from the ``clk_core`` edge at the reference register,
because the block's bound of one core period includes that budget. A
release that misses it still passes the synchronizer, one core cycle later.

5.2 Multicycle paths
--------------------

No multicycle path exists between the related clocks ``clk_core``,
``clk_div2`` and ``clk_div4``. Each crossing class below is timed in one
period of its faster clock, and its worst slack is recorded in the Routed
path record of each run (for run full5 at 1.0625 GHz, Routed Paths of Run
full5, section 2). The host synchronizers are asynchronous and are bounded
by the maximum delays of section 5.1 instead. The windows are given in ps at
each grade.

==========================  ===========  ===========  ================  ================
Crossing class              Launch       Capture      1.0625 GHz        1.25 GHz
==========================  ===========  ===========  ================  ================
Filter bank output          clk_div4     clk_core     941.176           800.0
Symbol-buffer reads         clk_div2     clk_div4     1882.352          1600.0
Payload FIFO                clk_core     clk_div4     941.176           800.0
Budget loop                 clk_core     clk_div4     941.176           800.0
Host synchronizers          hclk         core clocks  941.176, bound    800.0, bound
Host synchronizers          core clocks  hclk         4000.0, bound     4000.0, bound
==========================  ===========  ===========  ================  ================

The budget loop has no path from ``clk_div4`` back to ``clk_core``.

6. Scan
=======

Eight chains are stitched in the layout, balanced to within one flop, and
two of them cross from one clock tree to another through lock-up latches
(Floorplan, Clocks and Scan, section 3.2). The chains are given below. The
domains and latches are those of release 1.2 (run int1) and of release 1.4
(build gate5), whose scan shift simulation traced them in its final
netlist, 12,710 scan flops and 3 latches in all. Chain 5 holds 1,589 flops
from release 1.4 on, with ``port_closed`` on a chain (1,588 in 1.2). Release 1.4 orders
the flops of each chain anew by clock tree leaf after the trees are built,
so the order within a chain differs from release 1.2.

=====  ======  ===================================  ===================================
Chain  Flops   Domains in order                     Lock-up latches
=====  ======  ===================================  ===================================
0      1,589   clk_div2                             none
1      1,589   clk_div2                             none
2      1,589   clk_div2                             none
3      1,589   clk_div2                             none
4      1,589   clk_div2, clk_div4                   ``scan_lockup_4_0`` on clk_div2
5      1,589   clk_div4                             none
6      1,588   clk_div4                             none
7      1,588   clk_div4, hclk, clk_core             ``scan_lockup_7_0`` on clk_div4,
                                                    ``scan_lockup_7_1`` on hclk
=====  ======  ===================================  ===================================

Loading a pattern takes as many shift cycles as the longest chain has
flops. The table below gives the tester time per pattern at the scan clock
period of 10 ns. In releases 1.0 and 1.1 each chain held one clock domain,
and the longest held 2,082 and 2,245 flops.

=============  ============  =================
Release        Shift cycles  Time per pattern
=============  ============  =================
1.0            2,082         20.82 us
1.1            2,245         22.45 us
1.2 to 1.6     1,589         15.89 us
=============  ============  =================

``scan_in[i]`` feeds chain i and ``scan_out[i]`` carries its last flop. The
scan flop has only an inverted output, so every chain inverts once per
flop, and a pattern must allow for the parity of its chain's length.
Chains 0 to 5 invert and chains 6 and 7 do not (chain 5 did not in
release 1.2). The lock-up latches neither
invert nor add a shift cycle. ``test_mode`` is static. In shift it is high
together with ``scan_en``, and only ``scan_clk`` runs. Both clock roots then
carry ``scan_clk``, the divider gates pass every edge, and every functional
clock gate is open, the 20 macro clock gates of release 1.4 included. From
release 1.4 on, ``scan_clk`` reaches the host multiplexer through six
buffers (``hclk_test_delay_*``), which clock the host registers about
100 ps later in test mode than in release 1.3, near the core port's
registers. The functional ``hclk`` path does not pass through them. In functional operation both controls are low, and the
latches follow their launching flops without effect, since every SI is
then deselected. The two asynchronous flops of the reset synchronizer and
the spare flops (section 6.1) are on no chain. ``u_core_port.port_closed``,
which a spare flop held in release 1.3, is a scan flop of the RTL from
release 1.4 on.

The shift timing of the layout of run int1 is given below, from sign-off's
slack check. The worst shift hold is a scan input, ``scan_in[7]`` to the
first flop of its chain, and the worst shift setup is the link from
``scan_lockup_7_0`` to the first hclk flop of chain 7, which has half a
period less its wire. In the first layout with balanced chains (run
scan12) the path record gave 33.5 ps of hold at FF and 4,594.1 ps of setup
at SS for the worst link from a flop into a latch.

==========================================  ===========  ==========
Check                                       Setup at SS  Hold at FF
==========================================  ===========  ==========
All shift paths, run int1                   4,360.5 ps   7.8 ps
All shift paths, run sig5 (release 1.4)     4,421.3 ps   14.8 ps
==========================================  ===========  ==========

The ICG cell's Liberty makes its CLK to GCLK arc conditional on the enables.
With the test enable held at 1, OpenSTA then passes no rising edge through
the gate, so every register behind a clock gate goes untimed in shift mode.
The hand-off sessions read a run-time copy of the sequential libraries
without that condition, and a top that times the netlist in shift mode
must do the same.

6.1 Spare Cells
---------------

The layout carries clusters of spare cells for fixes in the metal and via
layers alone, named ``spare_<cluster>_<kind><n>`` and
``spare_<cluster>_tie`` (Floorplan, Clocks and Scan, section 5). On the
outline of release 1.6 the rule gives 45 clusters with 720 gates and flops
and 45 tie cells (run fpA), against 53 clusters on the outline of releases
1.0 to 1.5. Their inputs are tied low, their outputs are open, and the 90
spare flops hang on the trees of ``clk_core``, ``clk_div2`` and
``clk_div4``. The hand-off netlist contains them, so the top's LVS and
power analysis see them. Their leakage is part of the block's power, and
they carry no timing path.

Release 1.3 used five of them for the payload port hold (Floorplan, Clocks
and Scan, section 5.7). Release 1.4 has the hold in its RTL and uses no
spare, and the paragraph below describes release 1.3 only. The flop of the core port's cluster on ``clk_div4``
holds ``u_core_port.port_closed`` under its spare name,
``spare_coreport_flop0``. It is a plain flop and stays off the chains, and it
is the one flop of the function that no chain holds. In shift mode it loads
its next state at every ``scan_clk`` edge, so after a pattern it holds the
value that the chain state of the last shift cycle gives, and after a
capture cycle the functional next state. It is observed only through the
``pl_ready`` register, a scan flop, one capture later. The four used gates
carry the timed paths of the hold: the flop's next state from the shadow
gate's enable and the inverted ``reset_div4``, and a ``clk_div4`` to
``clk_core`` transfer from the flop to ``pl_ready``'s next state across the
die, timed in one core period like every other such transfer.

7. Power
========

The power figures below are those of the final layout of release 1.9 on
the sustained workload, from the sign-off of each grade (runs sig1062n2 and
sig1250n2).
The macro power rests on the stated 2.5 mW of each 256x64 macro and 1.5 mW
of each register file at 1.0625 GHz, which scale with the clock to 2.95 mW
and 1.77 mW at 1.25 GHz, so the totals and the drop are estimates.
Releases 1.0 to 1.3 drew 108.5 to 108.7 mW at 1.0625 GHz, of which about
89 mW in the macros, whose clock pins ran at every edge.

==================================  ================  ================
Figure                              1.0625 GHz        1.25 GHz
==================================  ================  ================
Power, workload window (mW)         85.9              100.7
Power in the macros (mW)            66.6              78.0
Static IR drop inside the block     1.70% (11.9 mV)   1.99% (13.9 mV)
==================================  ================  ================

The supply pins are ``VDD`` and ``VSS``, straps on M9 of 1.6 um at a pitch
of 21.6 um. From release 1.6 the macro grid has its M5 straps at 2.70 um in
place of 5.40 um, to hold the drop at the IFFT register files within the
3% limit on the smaller core (Floorplan, Clocks and Scan, section 1.4).

The block's static drop adds to the drop of the top's own grid, and the top
must keep the sum within its supply budget.

8. Hand-off Views
=================

8.1 Files
---------

``make handoff`` writes the files below to build/handoff. A case is a mode
and a corner, and in functional mode also a grade. Both grades come from
the one final layout, so the GDS, LEF, netlist and parasitics serve both,
and each grade has constraints and timing models of its own. The cases are
listed below.

=================================================  ==========  ==========
Cases                                              Mode        Grade
=================================================  ==========  ==========
``func_ss``, ``func_tt``, ``func_ff``              func        1.0625 GHz
``func1250_ss``, ``func1250_tt``, ``func1250_ff``  func        1.25 GHz
``shift_ss``, ``shift_ff``                         shift       both
=================================================  ==========  ==========

The functional cases of the 1.0625 GHz grade keep their names of release
1.4. Scan shift runs on ``scan_clk`` alone and does not depend on the grade.
The files of the hand-off are given below.

=====================================  ===========================================================
File                                   Contents
=====================================  ===========================================================
marietta_dmx.gds                       final GDS, with the macros as empty cells
marietta_dmx.lef                       abstract with pins, supply pins and obstructions
marietta_dmx.v                         final netlist, without fill, taps and decap cells
marietta_dmx.spef                      parasitics extracted from the final layout
marietta_dmx_CASE.sdc                  constraints of the netlist, one file for each case
marietta_dmx_CASE.model.sdc            constraints of the model, the port part of the above
marietta_dmx_CASE.lib                  timing model of the block at the case's corner and grade
manifest.txt                           SHA-256, mode, grade and corner of every file, with the
                                       commit and the layout that they were made from
=====================================  ===========================================================

The GDS holds the macros as empty cells, and the top must merge their
layouts into it. The LEF keeps the shapes of the macros, the power grid and
the wiring as obstructions on M1 to M9, grown until neighbours merge, and
``make handoff-check`` holds every pin to the edge and layer of section 4.1.

8.2 Constraints
---------------

The constraints stand alone. They source nothing and name no path outside
the block. They are the block's own constraints written as plain commands,
and they keep those constraints' comments and reasons. A constraints file of the netlist holds the
clocks, the divided clocks, the derates, the case analysis, the drivers and
loads, the budgets and the exceptions, with the two changes of functional
mode given in section 5.1. The model's file holds the same
lines less those that name cells, pins or the divided clocks, and less the
derates, which the model holds already.

8.3 Timing models
-----------------

Each model was written in a session with one corner only, from the netlist
constraints without their ``set_driving_cell`` lines, because the model
writer counts an input's driver into every arc from that port. The models
carry the block's derates, 5% on cells and wires and 10% on the macros'
arcs, so the top must not derate the model cell again. A top that sets a
design-wide derate leaves the model at 1.0 with a derate on its library
cell (``[get_lib_cells */marietta_dmx]``). The model writer leaves the
derates out of the clock-to-output arcs, so those arcs are scaled by the
same factors after writing. The writer's session times the inputs of a
gate one by one, as the sign-off does, because inputs timed as switching
together left the AHB hold arcs up to 14.5 ps tighter than the netlist's.
Exceptions given with ``-to`` or ``-through`` are
not written into a model, so in functional mode the scan outputs have
ordinary clock-to-output arcs, and the model's constraints keep their false
path.

The model writer builds each input table from an ideal ramp at the port, to
which the timer adds the port wire's own slew in full. A driven wire adds it
in quadrature, so the tables are reindexed after writing by the wire slew of
each input, which the writer's session lists. The wire from ``scan_in[5]``
to its first buffer is the longest, with 23.6 ps of its own slew at SS in
run full5, and before this step it left the models' shift hold checks of
the scan inputs up to 5.5 ps looser than the netlist's.

The writer loads every output at its maximum capacitance while it builds
the input arcs. The net of ``pl_ready`` also feeds a gate on the path from
``pl_valid``, so the setup arc of ``pl_valid`` holds for ``pl_ready`` loaded
with 46.08 fF. With the 10 fF of the hand-off constraints it is 2.5 ps
pessimistic at SS (hand-off views of the 1.0 layout, build/final of run
full5).

The functional models define ``clk_div2`` and ``clk_div4`` with Liberty
``generated_clock`` groups on internal pins of the same names, with master
pin ``clk_core`` and the edges of section 2 (1, 2, 5 and 1, 2, 9). The
shift models have none. OpenSTA reads the groups without a message but
defines no clock from them, so a top timed in OpenSTA must define the
divided clocks itself when it needs them. No port register of the block is
on a divided clock, and the model's constraints define the port clocks
alone.

8.4 Changes for the top in release 1.6
---------------------------------------

Release 1.6 places the netlist of release 1.5 on a smaller outline
(Floorplan, Clocks and Scan, section 1). A top that holds the block of
release 1.5 takes every file of section 8.1 again. The table below lists
what changes and what stays.

=====================================  ========  =============================================
Item                                   Changes   Release 1.6
=====================================  ========  =============================================
Outline and LEF ``SIZE``               yes       243.81 by 155.52 um, from 269.784 by
                                                 170.64 um
Pin positions along each side          yes       within the regions of section 4.1
GDS                                    yes       written from the final layout
Netlist                                yes       same function and ports, with the clock
                                                 trees, repair and spare cells of the final
                                                 layout
Order of the flops within each chain   yes       follows the final placement
SPEF                                   yes       extracted from the final layout
Timing views and SDC of both grades    yes       written from the final layout, with its
                                                 reference arrivals (section 4.2)
Power and IR drop                      yes       section 7
Spare clusters                         yes       45, from 53 (section 6.1)
Pin names                              no
Pin sides, layers, order on each side  no        as in releases 1.1 to 1.5
Function                               no
Port budgets                           no        section 4.1
Clocks                                 no        section 2
Scan chains and their lengths          no        section 6
Spare rule                             no        Floorplan, Clocks and Scan, section 5
=====================================  ========  =============================================

``make lef-compare`` holds the name, kind, layers and side of every pin of
the hand-off LEF, and the order of the pins along each side, to the
abstract of release 1.1.

8.5 Changes for the top in release 1.7
---------------------------------------

Release 1.7 keeps the outline, macro places, grid and pins of release 1.6
and changes only the cells of the seven converter inputs between each port
and its register, their wires and the parasitics of the final layout
(Release 1.7 Converter-Input Window). A top that holds the block of release
1.6 takes the netlist, SPEF, GDS and timing views again. The table below
lists what changes and what stays.

=====================================  ========  =============================================
Item                                   Changes   Release 1.7
=====================================  ========  =============================================
Netlist                                yes       13 cells of the converter inputs resized or
                                                 given another threshold voltage, same
                                                 function and ports
SPEF                                   yes       extracted as sign-off extracts it, with the
                                                 platform's via resistance (Release 1.7
                                                 Timing Correlation, section 3.1)
GDS                                    yes       written from the final layout
Timing views and SDC of both grades    yes       written from the final layout
Converter inputs at 1.25 GHz           yes       at least 6.6 ps of setup at SS and 5.6 ps of
                                                 hold at SS, TT and FF, from 11.2 and 1.6 ps
LEF obstructions                       yes       rectangles near the converter inputs at the
                                                 east edge, x from 237 to 242 um
Outline and LEF pins                   no        243.81 by 155.52 um, the 1.6 pins
Pin names, positions, sides, layers    no        as in release 1.6
Function                               no
Port budgets                           no        section 4.1
Clocks                                 no        section 2
Scan chains and their lengths          no        section 6
=====================================  ========  =============================================

8.6 Changes for the top in release 1.8
---------------------------------------

Release 1.8 changes the RTL (Marietta-DMX Releases, section 2) and is laid
out anew on the outline, macro places, grid and pins of release 1.6. A top
that holds the block of release 1.7 takes every view again. The table below
lists what changes and what stays.

=====================================  ========  =============================================
Item                                   Changes   Release 1.8
=====================================  ========  =============================================
Netlist, SPEF, GDS                     yes       new layout, 54,969 standard cells
                                                 synthesized, 22 macros
Timing views and SDC of both grades    yes       written from the final layout
LEF obstructions                       yes       follow the new routes
pl_ready at a core reset               yes       low from the second core edge after
                                                 rst_core_n falls (specification section 2.3)
Mapper rate, final clip, size and CP   yes       as the specification states (Marietta-DMX
                                                 Releases, section 2.1)
Scan chain lengths                     yes       1,592 and 1,591 flops
Outline and LEF pins                   no        243.81 by 155.52 um, the 1.6 pins
Pin names, positions, sides, layers    no        as in release 1.6
Register map                           no
Port budgets                           no        section 4.1
Clocks                                 no        section 2
Scan ports                             no        section 6
=====================================  ========  =============================================

8.7 Changes for the top in release 1.9
---------------------------------------

Release 1.9 changes the packer's close rule (Marietta-DMX Releases, section
1) and is laid out anew on the outline, macro places, grid and pins of
release 1.6. A top that holds the block of release 1.8 takes every view
again. The table below lists what changes and what stays.

=====================================  ========  =============================================
Item                                   Changes   Release 1.9
=====================================  ========  =============================================
Netlist, SPEF, GDS                     yes       new layout, 55,380 standard cells
                                                 synthesized, 22 macros
Timing views and SDC of both grades    yes       written from the final layout
LEF obstructions                       yes       follow the new routes
Payload source                         yes       may lower pl_valid while pl_ready is low
                                                 and keeps the service rule (specification
                                                 sections 4.1.3 and 4.4.10)
Scan chain lengths                     no        1,592 and 1,591 flops
Outline and LEF pins                   no        243.81 by 155.52 um, the 1.6 pins
Pin names, positions, sides, layers    no        as in release 1.6
Register map                           no
Port budgets                           no        section 4.1
Clocks                                 no        section 2
Scan ports                             no        section 6
=====================================  ========  =============================================

9. Limits of the Views
======================

The views leave out or approximate the points below.

* The macros have a typical view only, which serves every corner. Paths and
  power through them are estimates.
* No view models scan capture (``test_mode`` high with ``scan_en`` low), and
  shift has no TT view.
* In shift mode the models' checks of the scan inputs are looser than the
  netlist's by up to 1.4 ps in hold and 3.1 ps in setup, within the
  tolerance of ``make handoff-check`` (run full5). In the 1.4 views the
  hold of ``scan_in[0]`` at FF is 2.2 ps looser (23.2 against 21.0 ps),
  0.2 ps past the tolerance, because its wire to the first flop gives the
  widest port slew of the scan inputs (24.2 ps). The miss is listed in
  signoff/pending.
* The model writer loads ``pl_ready`` at its capacitance limit while it
  builds the setup arc of ``pl_valid``, which shares a gate with it (section
  8.3). On the 1.0 and 1.1 layouts the model was 2.5 ps tighter than the
  netlist there, and ``make handoff-check`` failed on it (record Hand-off
  Models Against the Netlist). On the layout of run int1 the two agreed
  within 0.4 ps. The 1.4 layout has the shared net again, and the model is
  3.1 ps tighter at func SS (222.6 against 225.8 ps), on the safe side and
  listed in signoff/pending.
