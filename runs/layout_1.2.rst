.. ============================================================================
.. layout_1.2.rst : layout runs that decided release 1.2
.. ============================================================================

===================================
Release 1.2: Layout Runs
===================================

1. Function Rebuilt from the RTL
================================

Release 1.2 is built from the RTL with the ring close rule of release 1.1
folded in, at the outline of 1.1. The first layout of that RTL (commit
d587685, ``make finish``, 3.5 minutes at four threads) closed timing in the
flow (setup +51.4 ps, hold +8.8 ps) but missed the core insertion target in
the own clock report.

.. code-block:: text

   clk_core         535     351.2     360.2     356.2       9.0       350  FAIL insertion

The path of a core register's clock showed 99.7 ps from the port to the
output of the core multiplexer, 59.8 ps of it in the RVT AO22x2 of the RTL,
against a budget of 60 ps for the whole segment (Marietta-DMX Floorplan,
Clocks and Scan, section 2.2). The flow now swaps that gate for its SLVT
version (flow/clock_cells.tcl, commit 8380f39). The tree builder then
reached a shallower tree.

==================================  ===============  ===============
Own clock report, SS, ps            RVT multiplexer  SLVT multiplexer
==================================  ===============  ===============
clk_core insertion, mean            356.2 (FAIL)     302.4
clk_div2 insertion, mean            359.4            323.6
clk_div4 insertion, mean            358.0            307.4
Worst crossing, SS                  26.1             31.7
Clock buffers, hold buffers         407, 3,834       351, 2,969
Flow setup, hold                    +51.4, +8.8      +62.5, +11.7
==================================  ===============  ===============

Sign-off's slack, electrical and clocks checks on the second layout passed
with setup +63.5 ps, hold +9.7 ps and a clock slew of 32.7 ps at TT.

2. Macro Clock Feeds
====================

With the start rule of release 1.2 in the RTL (commit ea501d4) the build
stopped ahead of routing, because the div4 to div2 crossing read 57.3 ps on
estimated wires against the bound of 45 ps. The balance report showed the
macro group in the north-east corner stuck at +42.4 ps: within the feed
reach of 200 um it found only the root net (-72.7 ps) and a level-4 net
(+42.6 ps), since the level-2 and level-3 nets of the right arrival were
driven 237 to 239 um away. With a reach of 250 um (commit 11037e4) the
group took a level-2 net at 10.5 ps, and the final layout met every target
of the own clock report: worst crossing 21.0 ps at SS and 15.2 ps at FF,
clock slew 42.6 ps at SS and 27.8 ps at FF, flow setup +74.8 ps and hold
+12.6 ps. The clock report gained its clock slew line in the same commit,
and with the limit set to 40 ps it failed on that layout (42.6 ps at SS).

3. Balanced Chains and Spare Cells
==================================

The chains and the spare cells were first built on the 1.1 function without
the changes above (commit 74fde40), each in a build of its own.

Run scan12 stitched the balanced chains with lock-up latches. Every chain
held 1,588 or 1,589 flops, and the shift timing passed with a hold of
+2.2 ps at FF on ``scan_in[6]``. The worst link into a latch had 33.5 ps of
hold at FF, and without the latch the hclk to clk_core link of chain 7 would
have seen 109 ps of skew against its hold check.

Run spares12 added the 53 clusters. Taking for each spare flop the clock of
the most registers anywhere put the clk_div2 spares behind the IFFT's clock
gate, and voting over every register's clock stretched the trees and stopped
the clock tree stage at 46.5 ps. Taking the ungated root that clocks most
registers within 15 um of the cluster passed. Against the same commit
without spares, the clock report at SS gave the figures below.

==================================  ===============  ===============
Own clock report, SS, ps            Without spares   With spares
==================================  ===============  ===============
clk_core insertion, latest          360.2 (FAIL)     329.1
Crossing clk_core to clk_div2       13.0             38.0
Crossing clk_div4 to clk_div2       26.1             36.4
Sign-off setup, hold                +48.0, +10.2     +40.5, +8.9
==================================  ===============  ===============

One trial with the spare gates and no spare flops gave 25.7 ps on the core
to div2 crossing, so about half of the rise came from the moved placement
and half from the spare leaves. Both runs used the RVT multiplexer and the
200 um feed reach of section 1 and 2.

4. Integrated Layout
====================

Run int1 (commit 4b7a18d) has the 1.2 RTL, the chains, the spares, the SLVT
multiplexer, the 250 um reach and the pins of the release 1.1 abstract. The
flow took 2 minutes 47 seconds at eight threads. The own checks gave the
figures below.

==========================================  ======================================
Check                                       Result
==========================================  ======================================
Floorplan check, chains and spares          0 failed, longest chain 1,589 of mean
                                            1,588.6, 848 spares (1.48%)
Frame against release 1.1                   die, 2,327 rows, 22 macros, 94,316
                                            lines of power grid equal
Clock report, SS                            insertion 326.0, 334.9, 327.8 ps
                                            (means), worst crossing 19.3 ps,
                                            clock slew 38.9 ps
Clock report, FF                            worst crossing 14.9 ps, clock slew
                                            24.3 ps
SLVT share, utilization                     1.8%, 53.1% at first placement
Scan shift                                  8 chains, 3 latches, 2,051 bits
==========================================  ======================================

The whole sign-off of int1 passed 26 checks with setup +57.3 ps at SS and
hold +7.8 ps in shift mode at FF (``scan_in[7]``), and failed four:

.. code-block:: text

   FAIL  crossings    fail other/*: *, scan_out: matches no crossing that an earlier entry has not taken
   FAIL  lvs          fail gds/wires: 1216743 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          fail gds/wires: 1216743 wires, vias or pins of the database are missing from the GDS
   FAIL  record       fail synth_cells: 54149, recorded as 52942 (within 1.06e+03)

The GDS was that of an older layout, because only ``make finish`` had run.
No chain ends on an hclk flop any more, so the crossing entry for the scan
outputs matched nothing and was dropped. The record held the figures of
release 1.0, and is written again by the next whole run with ``--record``.

With the GDS written, ``--only crossings,lvs,drc`` passed all three, DRC
with no marker.

5. Whole Sign-off int2
======================

Run int2 (commit 1c8aa92) judged the same layout with the bench runs
``ring_full`` and ``random_order`` and the second fault added, and wrote the
record. It took 22 minutes at eight threads.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 107 s
   PASS  slack        45 of 45 items passed, 323 s
   PASS  clocks       19 of 19 items passed, 793 s
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  rtl          7 of 7 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  faults       2 of 2 items passed, 134 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marietta_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rtl check proved all but 1,156 of 40,118 compare points and rests those
on 20,000 random cycles, as in earlier releases. Power on the sustained
workload read 108.7 mW and IR drop 2.47%, both estimates through the
macros' stated power.
