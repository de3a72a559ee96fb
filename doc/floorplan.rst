.. ============================================================================
.. floorplan.rst : floorplan, clock trees and scan of the flat block
.. ============================================================================

==========================================
Marietta-DMX Floorplan, Clocks and Scan
==========================================

1. Floorplan
============

Marietta-DMX is placed flat in ASAP7 as one level, ``marietta_dmx``. The 22
macros stand in two rows along the north and south edges of the core, and
the middle band between them carries the datapath from the payload pins on
the west edge to the converter pins on the east edge. The sizes in this
section were derived from the first synthesis of the complete RTL, and the
outline that they give is frozen.

1.1 Core size
-------------

The core is sized so that the cells at the first placement fill 52% of it.
At that point every plain flop has become a scan flop and the taps are in
place, so both are counted before the core is sized. The area of each part
is given below.

=====================================  ==========  =============
Part                                   Count       Area (um2)
=====================================  ==========  =============
Standard cells of the netlist          52,942      8,148.0
Scan flops, 0.0729 um2 over DFFHQN     12,509      911.9
fakeram_256x64, 16.72 x 42.00 um       18          12,640.3
fakeregfile_128x64, 8.36 x 33.60 um    2           561.8
fakeregfile_64x64, 8.36 x 28.00 um     2           468.2
Taps, estimated from rows and pitch    7,771       226.6
Total                                              22,956.8
=====================================  ==========  =============

The core area is the total divided by 0.52, which gives 44,148 um2. With
an aspect ratio of 1.6 to 1 and the long side east to west, the height is
the square root of the area over 1.6. It is rounded to a whole number of
2.16 um steps, which is both eight rows and 45 pitches of M4, because every
macro pin lies on M4 at a whole pitch from the macro's origin, and the
macros flush with the north edge then keep their pins on the M4 tracks as
well as those flush with the south edge. The width is the area over the
height, rounded up to the site (0.054 um). This gives a core of 265.46 um
by 166.32 um (616 rows), with an aspect ratio of 1.596. The die adds a
margin of 2.16 um on every side for the pins, so the die is 269.784 um by
170.640 um (46,036 um2).

The floorplan script holds these values as constants, so a change of the
netlist (a synthesis setting or an ECO) cannot move the outline. It still
measures the netlist as above against the frozen core, and stops the flow
when the result lies more than two points from 52%.

The tap estimate counts two row ends and one tap per 25 um of every row.
That is an upper bound, since the taps of a row stand 50 um apart, and it
covers the extra row ends beside the macros. The placed design has 6,265
taps. The floorplan check measures the utilization after the first
placement, which was 52.4%, and holds it to 52% within two points.

1.2 Macro rows
--------------

Every macro pin lies on the macro's long west edge on M4. A macro is placed
either unrotated (R0) or mirrored about its vertical axis (MY), which puts
the pins on the east edge. Two macros form a facing pair, MY on the west
and R0 on the east, so that both pin edges face one channel of 12 um. Each
macro is flush with the north or south edge of the core, so no short row
is left between a macro and the core edge.

The rows are listed below from west to east.

=====  ==========================================  ===========  ================
Row    Pair                                        Macros       Width (um)
=====  ==========================================  ===========  ================
North  Mapper tables 0 and 1                       2 x 256x64   45.44
North  Band 0, macros 0 and 1                      2 x 256x64   45.44
North  Band 0, macros 2 and 3                      2 x 256x64   45.44
North  Gap for the AHB-Lite port                                38.26
North  Band 1, macros 0 and 1                      2 x 256x64   45.44
North  Band 1, macros 2 and 3                      2 x 256x64   45.44
South  Payload FIFO and IFFT stage 1 line          2 x 128x64   28.72
South  IFFT stage 2 upper and lower lines          2 x 64x64    28.72
South  Gap                                                      26.26
South  Band 2, macros 0 to 3                       4 x 256x64   90.88
South  Band 3, macros 0 to 3                       4 x 256x64   90.88
=====  ==========================================  ===========  ================

The payload FIFO is flush with the west edge, and band 1 and band 3 are
flush with the east edge. The gap of the north row is where the AHB-Lite
pins and the configuration registers are placed. The middle band between
the rows is 82.32 um high at the 256x64 macros.

Every macro has a halo of 2 um on all four sides, held as an instance halo
and as a hard placement blockage, and the rows are cut there. Each pair
channel carries a soft placement blockage. The placer keeps its cells out
of the channel, and the legalizer can still put repair and hold buffers
there, next to the macro pins.

1.3 Pins
--------

Each interface has its own edge, as the table below shows. The pins of the
east and west edges stay within the middle band, 8 um clear of either macro
row. Pins on the north and south edges are on M5 and those on the east and
west edges on M4.

=================  ======  ==========================================================
Interface          Edge    Placement
=================  ======  ==========================================================
Converter          east    ``dac_*``, within the middle band
Payload            west    ``pl_*``, within the middle band
AHB-Lite           north   ``ahb_*``, ``hclk`` and ``hresetn``, within the north gap
Core clock         south   ``clk_core`` on the centre line of the die
Reset and test     south   ``rst_core_n``, ``scan_*`` and ``test_mode``, within 20 um
                           of the centre line
=================  ======  ==========================================================

Signals route on M1 to M7, and clock nets on M4 to M7. Nothing but the
supply grid uses M8 and M9.

1.4 Power grid
--------------

The grid is built on the layers below. Straps come in pairs of VDD and
VSS, and the supply pins of the block are the M9 straps.

=====  ===========  ===========  ===========  =============================
Layer  Direction    Width (um)   Pitch (um)   Use
=====  ===========  ===========  ===========  =============================
M1     horizontal   0.018        0.54         rails along the rows
M2     horizontal   0.018        0.54         rails along the rows
M5     vertical     0.120        5.40         straps, also across the macros
M6     horizontal   0.288        5.40         straps
M7     vertical     0.544        10.80        straps
M8     horizontal   1.600        21.60        straps
M9     vertical     1.600        21.60        straps and supply pins
=====  ===========  ===========  ===========  =============================

Every macro has its supply straps on M4, running east to west across the
whole macro. A macro grid places M5 straps over each macro that cross them,
with vias from M4 to M5 and from M5 to the core grid on M6. The vias from
M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of
0.114 um, because the default via arrays break the cut spacing rules of V6
and V8.

1.5 Taps
--------

TAPCELL_ASAP7_75t_R is placed every 50 um along each row, with alternate
rows offset by 25 um, and at both ends of every piece of row. No cell lies
more than 25 um from a tap in its own row, which is inside the 30 um that
the kit allows.

2. Clock Trees
==============

2.1 Structure
-------------

The core clock enters on the south edge at the centre line. The core clock
multiplexer and the two divider gates are fixed side by side at the die
centre by the floorplan, so the divided clocks start one clock gate after
the core root and all three trees grow outwards from one point. ``hclk``
enters in the north gap, and its multiplexer is fixed just below that gap,
next to the AHB-Lite slave and the configuration registers that its tree
serves.

2.2 Budgets
-----------

The targets of the specification are an insertion delay of 350 ps for the
core clock and 420 ps for the divided clocks, both from the ``clk_core``
port, a skew of 80 ps within each domain and an arrival mismatch of 50 ps
at the flops of every crossing between the three related clocks. The budget
below splits the insertion delay so that the three trees end at one common
target, which meets the mismatch target with margin.

===================================  ===========  ===========================
Segment                              Budget (ps)  Note
===================================  ===========  ===========================
Port to core root                    60           83 um on M5 and above, and
                                                  the core multiplexer
Core root to core leaves             280          common target 340 ps
Core root to divider gate output     40           ICG at the root
Divided root to divided leaves       240          common target 340 ps
Spread of the leaves in each domain  +/- 25       within the 80 ps skew
===================================  ===========  ===========================

The core multiplexer is the SLVT version of the RTL's AO22x2, placed by the
flow, because the RVT gate alone took the whole 60 ps of its segment at SS
and left the core clock 6 ps over its target in the first layout of release
1.2. A common target of 340 ps leaves 10 ps of the core budget and 80 ps of
the divided budget unused. The mismatch between two crossing flops is at most
the sum of their spreads, 50 ps, at the same corner. The project aims at 40 ps
on the final layout, and the flow stops ahead of routing at 45 ps on
estimated wires, since routing moved arrivals by a few picoseconds.

2.3 Macro clock branches
------------------------

The tree builder puts macros on a tree of their own, which clocked them
well ahead of their flops, so the macro clock pins are taken off before
the tree is built. Afterwards each group of pins of one clock within 15 um
of each other (the macros of one channel) gets a branch of two buffers: a
BUFx16f beside the driver of a tree net, which drives the channel wire,
and a buffer at the pins. Tree nets whose driver lies within 250 um of the
pins are candidates, since the corner groups lie that far from the nets of
the right arrival. The registers that launch into a group's macros
or capture from them are its partners, found through the fan-in of the
macro inputs and the fan-out of its outputs, port by port for the register
files. The branch aims at the middle of the partners' clock arrivals.

The feed net and the size of the buffer at the pins (BUFx24 down to BUFx6f)
are chosen from arrivals measured on the built tree at SS and at FF, so that
the larger of the two errors is least. A candidate's arrival is predicted
from its driver's arrival, the branch delay measured on the present feed,
the change of channel wire at 0.10 ps/um at SS (0.06 ps/um at FF) and a
step of a few picoseconds per buffer size. The choice is measured again and
repeated for up to six rounds, and each group keeps the branch of its least
error. The rounds are written to ``macro_balance.rpt`` in the clock tree
stage's folder.

The clock report then runs on the netlist and estimated wires of the clock
tree stage at SS and FF, each in a session of its own, and the build stops
before routing if any crossing exceeds 45 ps. Insertion delay is printed
there but not held, because estimated clock wires read about 20 ps later
than routed ones. The final layout is held to 40 ps by ``make
clock-report``.

3. Scan
=======

3.1 Scan flops
--------------

After the floorplan every DFFHQNx1, x2 and x3 is replaced by the SDFH of
the same drive strength under the same name, with SE on ``scan_en``. The
two flops of the core reset synchronizer have an asynchronous reset, which
no ASAP7 scan flop has, and stay plain. The scan flop has only an inverted
output, so every chain inverts once per flop, and a shift pattern must allow
for that.

3.2 Chains
----------

Eight chains are stitched after the first global placement, each within one
clock domain. Every domain with scan flops gets one chain, and each further
chain goes to the domain whose chains are longest. The flops of a domain are
cut into strips of equal count from west to east, one strip per chain, and
each strip is walked in bands of 5.4 um from south to north, alternating
direction. ``scan_in[i]`` drives the first SI of chain i, each QN drives the
next SI, and the last QN drives ``scan_out[i]`` through a buffer of its
own, which replaces the tie and the port buffer that the RTL has there. No
chain ends on the first flop of a synchronizer. The last QN of a chain
drives a port, and the crossing check takes a second reader of a
synchronizer's first flop for a fault. Inside a chain the SI paths are cut
off while ``scan_en`` is low.

The chains of the first placement are listed below.

=====  ==========  =========
Chain  Clock       Flops
=====  ==========  =========
0      clk_core    533
1      clk_div2    1,808
2      clk_div2    1,808
3      clk_div2    1,808
4      clk_div2    1,805
5      clk_div4    2,082
6      clk_div4    2,082
7      hclk        583
=====  ==========  =========

``scan_en`` reaches every SE pin and every functional clock gate through a
buffer tree that is built by location: loads are grouped into clusters of
at most 24, each driven by a BUFx4 at the cluster centre, level by level
until the port drives 24 or fewer. The global placement that follows the
stitch places the new buffers.

4. Checks
=========

The placement stage fails on a supply pin that is on no supply net, on a
broken power grid, and on a macro that is not fixed, is turned, overlaps
another or leaves the core. The floorplan check then holds the placed DEF
to the rules below.

==============================================  ================================
Rule                                            Limit
==============================================  ================================
Utilization at the first placement              52%, within 2 points
Aspect ratio of the core                        1.6, within 0.05
Macro orientation                               R0 or MY
Macro position                                  inside the core, flush with the
                                                north or south edge, no overlap
Facing pairs                                    every MY macro with an R0 macro
                                                one channel east of it
Keep-out                                        no cell centre within a halo
Pin sides                                       as in section 1.3
``clk_core``                                    within 1 um of the centre line
Signal routing layers                           within M1 to M7
Chains                                          8, each from ``scan_in[i]`` to
                                                ``scan_out[i]``, one clock
                                                domain, not ending on a
                                                synchronizer first stage
Scan flops                                      every one on a chain
``scan_en``                                     reaches every SE pin
==============================================  ================================
