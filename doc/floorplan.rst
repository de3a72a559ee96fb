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
section were derived from the netlist of release 1.5, and the outline that
they give is frozen. Releases 1.0 to 1.5 had a core of 265.46 by 166.32 um,
sized for the 52% starting utilization of the block's first outline rule.
From release 1.6 the chip's floorplan gives each of the four lanes a
smaller slot, so the core is sized for 64% at the first placement, with
the same aspect ratio and orientation.

1.1 Core size
-------------

The core is sized so that the cells at the first placement fill 64% of it.
At that point every plain flop has become a scan flop and the taps are in
place, so both are counted before the core is sized. The area of each part
is given below, with the counts of the 1.5 netlist synthesized at 1.25 GHz.

=====================================  ==========  =============
Part                                   Count       Area (um2)
=====================================  ==========  =============
Standard cells of the netlist          55,123      8,385.1
Scan flops, 0.0729 um2 over DFFHQN     12,710      926.6
fakeram_256x64, 16.72 x 42.00 um       18          12,640.3
fakeregfile_128x64, 8.36 x 33.60 um    2           561.8
fakeregfile_64x64, 8.36 x 28.00 um     2           468.2
Taps, estimated from rows and pitch    6,485       189.1
Total                                              23,171.1
=====================================  ==========  =============

The core area is the total divided by 0.64, which gives 36,205 um2. With
an aspect ratio of 1.6 to 1 and the long side east to west, the height is
the square root of the area over 1.6, or 150.43 um. It is rounded to a
whole number of 2.16 um steps, which is both eight rows and 45 pitches of
M4, because every macro pin lies on M4 at a whole pitch from the macro's
origin, and the macros flush with the north edge then keep their pins on
the M4 tracks as well as those flush with the south edge. Seventy steps
give a height of 151.20 um (560 rows). The width is the area over the
height, rounded up to the site (0.054 um), which gives 239.49 um and an
aspect ratio of 1.584. The die adds a margin of 2.16 um on every side for
the pins, so the die is 243.81 um by 155.52 um (37,917 um2), inside the
release goal of 39,000 um2.

The floorplan script holds these values as constants, so a change of the
netlist (a synthesis setting or an ECO) cannot move the outline. It still
measures the netlist as above against the frozen core, and stops the flow
when the result lies more than two points from 64%. The floorplan stage of
run fpA measured the 1.5 netlist at 64.0%.

The tap estimate counts two row ends and one tap per 25 um of every row.
That is an upper bound, since the taps of a row stand 50 um apart, and it
covers the extra row ends beside the macros. The placed design of run fpA
has 5,412 taps. The floorplan check measures the utilization again after
the first placement and holds it to the same band.

1.2 Macro rows
--------------

Every macro pin lies on the macro's long west edge on M4. A macro is placed
either unrotated (R0) or mirrored about its vertical axis (MY), which puts
the pins on the east edge. Two macros form a facing pair, MY on the west
and R0 on the east, so that both pin edges face one channel of 10 um. The
pair of the payload FIFO and the IFFT stage 1 line has a channel of 20 um,
because both macros bring all their pins into it and 12 um left the
router's markers before the first routed layout. Each macro is flush with the north or
south edge of the core, so no short row is left between a macro and the
core edge.

The rows are listed below from west to east.

=====  ==========================================  ===========  ================
Row    Pair                                        Macros       Width (um)
=====  ==========================================  ===========  ================
North  Mapper tables 0 and 1                       2 x 256x64   43.44
North  Band 0, macros 0 and 1                      2 x 256x64   43.44
North  Band 0, macros 2 and 3                      2 x 256x64   43.44
North  Gap for the AHB-Lite port                                22.29
North  Band 1, macros 0 and 1                      2 x 256x64   43.44
North  Band 1, macros 2 and 3                      2 x 256x64   43.44
South  Payload FIFO and IFFT stage 1 line          2 x 128x64   36.72
South  IFFT stage 2 upper and lower lines          2 x 64x64    26.72
South  Gap                                                      2.29
South  Band 2, macros 0 to 3                       4 x 256x64   86.88
South  Band 3, macros 0 to 3                       4 x 256x64   86.88
=====  ==========================================  ===========  ================

The payload FIFO is flush with the west edge, and band 1 and band 3 are
flush with the east edge. The gap of the north row runs from x 132.48 to
154.77 um on the die, and the AHB-Lite pins and the configuration registers
are placed there. The middle band between the rows is 67.20 um high at the
256x64 macros.

The channels were narrowed from the 12 um of release 1.5, with which the
south row would be 7.71 um longer than the core and the north gap would
hold the 92 AHB-Lite pins only at a pitch of 0.09 um, under two M5 tracks.
A 10 um channel still leaves 6 um between the halos for repair buffers and
the pin escapes of a 256x64 pair, and the global route of run fpA has no
overflow in any channel. The Release 1.6 Area Plan, section 8, compares
this floorplan with one of 11 um channels and a 14 um FIFO channel (run
fpB).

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

Every signal pin keeps the name, layer, side and order along its side that
it has had since release 1.1. flow/pin_plan.tsv holds the layer and box of
each pin as the 1.1 abstract gives them, and is written by ``make
pin-plan`` from that abstract (tests/fixtures). The floorplan takes each
pin's layer and shape from the plan, sorts the pins of each side in the
plan's order, and places them in the side's region of the current outline.
Where the region holds the plan's spacing, the spacing is kept, with the
west pins at their planned places, the south pins shifted to put
``clk_core`` on the centre line and the east pins starting at the foot of
their region. Where it does not, every gap of the side is scaled by one
factor and rounded to the track pitch of 0.048 um, never below two tracks
(0.096 um), and the side is centred in its region. The floorplan stage
stops on a side that still leaves its region, on a port that the plan does
not name and on a plan entry that is no port.

The regions and the spans that run fpA placed are listed below, in die
coordinates.

=====  ====  ===========================================  ===========================
Side   Pins  Region (um)                                  Span in run fpA (um)
=====  ====  ===========================================  ===========================
West   13    y 52.16 to 103.36, the middle band           y 52.236 to 53.388
East   25    y 52.16 to 103.36, the middle band           y 52.236 to 103.356
South  21    x 101.905 to 141.905, 20 um either side of   x 101.916 to 141.852
             the centre line at 121.905
North  92    x 134.48 to 152.77, the north gap inside     x 134.604 to 152.700
             its halos
=====  ====  ===========================================  ===========================

The west and south pins keep the plan's spacing. The east pins are pressed
from 66.24 um to 51.12 um and the north pins from 34.18 um to 18.10 um.
``clk_core`` lies at x 121.884 um, 0.02 um west of the centre line.

Signals route on M1 to M7, and clock nets on M4 to M7. Nothing but the
supply grid uses M8 and M9.

1.4 Power grid
--------------

The grid is built on the layers below. Straps come in pairs of VDD and
VSS, and the supply pins of the block are the M9 straps.

=====  ===========  ===========  ===========  ====================================
Layer  Direction    Width (um)   Pitch (um)   Use
=====  ===========  ===========  ===========  ====================================
M1     horizontal   0.018        0.54         rails along the rows
M2     horizontal   0.018        0.54         rails along the rows
M5     vertical     0.120        5.40         straps of the core grid
M5     vertical     0.120        2.70         straps of the macro grid, over each
                                              macro from 1.0 um inside its edge
M6     horizontal   0.288        5.40         straps
M7     vertical     0.544        10.80        straps
M8     horizontal   1.600        21.60        straps
M9     vertical     1.600        21.60        straps and supply pins
=====  ===========  ===========  ===========  ====================================

Every macro has its supply straps on M4, running east to west across the
whole macro. The macro grid crosses them with its M5 straps, with vias from
M4 to M5 and from M5 to the core grid on M6. In the placement of run fpA
each register file is crossed by three VDD straps and two or three VSS
straps, and each 256x64 macro by six VDD straps and five or six VSS
straps. The vias from M6 to M7 use a cut pitch of 0.078 um and those from
M8 to M9 a cut pitch of 0.114 um, because the default via arrays break the
cut spacing rules of V6 and V8.

The pitch of the macro grid is set by the IFFT stage 2 lower line. That
register file draws 4.9 mW on the workload in 8.36 by 28.0 um and is fed
only through its M4 supply pins. With the macro straps at 5.40 um, two VDD
straps and one VSS strap crossed it, and it gave the worst static drop of
release 1.5, 20.2 mV on VSS at 1.25 GHz (2.89% of 0.7 V, run sig1250),
while the cell rows reached 7.9 mV. The worst drop of each grid below was
estimated on the placement of run fpA with scripts/ir_estimate.tcl, which
takes each cell's workload power from the 1.5 sign-off at 1.25 GHz and
feeds the grid at the M9 straps. On the final layout of release 1.5 it
gives 21.3 mV on VSS against sign-off's 20.2 mV and 11.6 mV on VDD against
15.0 mV, so it reads VSS about 5% high and VDD about 23% low. Every trial
had its worst point at the IFFT stage 2 lower line.

=====  ===============================================  ========  ============
Run    Grid                                             VDD (mV)  VSS (mV)
=====  ===============================================  ========  ============
grid0  grid of release 1.5                              11.8      21.6 (3.1%)
grid1  macro M5 straps at 2.70 um                       10.3      13.9 (2.0%)
grid2  core M7 straps at 5.40 um                        9.0       19.0 (2.7%)
grid3  core M8 and M9 straps at 10.80 um                8.3       19.0 (2.7%)
grid4  grid1 and grid2 together                         7.2       10.8 (1.5%)
=====  ===============================================  ========  ============

The grid of release 1.5 would miss the 3% limit on this core, and denser
core straps alone leave the register file near 19 mV. Release 1.6 takes
grid1. After its clock tree, run fpA gives 13.9 mV on VSS (2.0%) and
10.3 mV on VDD, with the cell rows at most 6.6 mV. The M7 straps of grid4
would take a further 3 mV but also 6% of the M7 tracks over the whole core,
and were not added. The added M5 straps lie over the macros, which block M1 to
M4 only, and take 11.6% of the M5 tracks there instead of 5.8%. Signals
still cross the macro rows on M5.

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
Port to core root                    60           78 um on M5 and above in
                                                  run fpA, and the core
                                                  multiplexer
Core root to core leaves             280          common target 340 ps
Core root to divider gate output     40           ICG at the root
Divided root to divided leaves       240          common target 340 ps
Spread of the leaves in each domain  +/- 25       within the 80 ps skew
===================================  ===========  ===========================

The core multiplexer is the SLVT version of the RTL's AO22x2, placed by the
flow, because the RVT gate alone took the whole 60 ps of its segment at SS
and left the core clock 6 ps over its target in the first layout of release
1.2. The clock port's buffer and the buffer behind the multiplexer take
their SLVT cells of the same size in the ECO stage, on the routed layout,
which takes about 8 ps off every core arrival. On the first layout of
release 1.8 the latest core register stood at 351.2 ps with their LVT
cells and at 341.5 ps with the SLVT ones. A common target of 340 ps leaves 10 ps of the core budget and 80 ps of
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

The feed net, the size of the feed (BUFx16f down to BUFx4f) and the size
of the buffer at the pins (BUFx24 down to BUFx6f) are chosen from arrivals
measured on the built tree at SS and at FF, so that the larger of the two
errors is least. A candidate's arrival is predicted from its driver's
arrival, the branch delay measured on the present feed, the change of
channel wire at 0.10 ps/um at SS (0.06 ps/um at FF) and a step of a few
picoseconds per buffer size. The choice is measured again and repeated for
up to eight rounds, and each group keeps the branch of its least error. A
branch drives at most two ungated macro pins, since four IFFT line pins on
one BUFx24 had a 64 ps clock slew at SS. The rounds and the kept branches
are written to the clock tree stage's log (``clock branches:`` lines).

Routing moves the branches against their estimates. Global routes put the
long channel wires on M6 and M7, and a branch with a 200 um channel came
out up to 20 ps earlier than the tree stage had estimated, against 2 ps for
the registers around it. The route stage therefore balances the branches
again on global routes, by their two buffer sizes alone, routing the changed
nets again before each of up to five rounds; a feed moved there left its
wires behind and the next estimate 40 ps off. The repair stage on the routed
database resizes once more on extracted parasitics, in one round, and routes
the touched nets again. Each pin buffer carries its branch's root net,
partners, aim and allowed sizes as properties of the database, which the
later stages read.

A macro pin behind its own clock gate (specification section 8.1) is taken
off with the gate. The gate's clock pin leaves its tree net, the gate is
moved beside the macro pin, and the group's branch drives the gates' clock
pins in place of the macro pins. The RTL's ICGx2 took 105 ps into the
25 fF macro pin at SS with a 149 ps slew, so the layout sizes each macro
gate to ICGx8DC, which takes about 45 ps with a 42 ps slew. Both the gate's
clock pin and the macro pin capture from the partners, so a gated group
aims the middle of the two arrivals at the target.

Only partners of another clock form crossings with a group. A group that
has such partners (the symbol buffers, whose div4 readers drive the read
address, enable and gate enable) aims at those alone, and its partners on
its own clock are left to the timer. The first gated layout, aimed at all
154 partners of each symbol-buffer group, had a div4-to-div2 crossing of
48.0 ps at SS, and aimed at the 11 div4 readers 37.1 ps.

The route and ECO stages resize each branch's two buffers on global routes
and on the router's extraction. The ECO stage then times every pin and
feed size of each macro branch in timer sessions at SS and FF on the
parasitics that sign-off extracts and keeps the sizes with the least error
over both corners, since the router's extraction in one session of both
corners had left one band 3 branch 20.5 ps late at SS.

The clock report then runs on the netlist and estimated wires of the clock
tree stage at SS and FF, each in a session of its own, and the build stops
before routing if any crossing exceeds 45 ps. Insertion delay is printed
there but not held, because estimated clock wires read about 20 ps later
than routed ones. The final layout is held to 40 ps by ``make
clock-report``.

2.4 Port clock branches
-----------------------

The converter budgets leave 188 ps of the 800 ps core period inside the
block at 1.25 GHz, and every port budget counts from the mean clock arrival
of the clk_core registers. The registers behind the converter and payload
inputs and ahead of their outputs are placed beside their pins, taken off
the tree before it is built like the macro pins, and given three branches
of their own (converter inputs, converter outputs, payload ports), balanced
like the macro branches against the mean of the clk_core registers.

The converter inputs have the narrowest window of the block. With the
capture register at the mean, about 50 ps of setup slack at SS must pay for
a hold need of about 20 ps at FF, and a hold buffer takes about 2.2 ps at SS
for each ps at FF. The clock tree scales by only 1.6 from FF to SS, and a
branch with a long channel wire by less, so a branch made of tree buffers
cannot be early at FF without being far earlier at SS. The converter-input
branch therefore passes four BUFx2 RVT buffers, which scale by about 2.4
like the hold buffers, behind a feed high in the tree, and aims 5 ps before
the mean at SS and 20 ps before it at FF. Both stay within sign-off's 5% of
the period (40 ps) from the mean.

Hold repair aims at the converter inputs at 4 ps above the sign-off need,
in place of the stage's margin of 16 or 14 ps, since the stage margin would
take their setup slack whole. The layout's sessions alone raise those
inputs' minimum input delay by the difference (flow/port_hold.sdc).

In shift mode the converter inputs reach only the data pins of their seven
capture flops, which select nothing while scan_en is high, so the shift
constraints hold no path from them (``make shift-data-pins`` proves
the structure on the final netlist, and fails when a port that reaches
other pins is added). Before that exception their shift hold, timed against the
mean of every register, needed 9 ps more than their functional hold, since
the clk_div2 registers arrive 14 ps ahead of the clk_core registers at FF.

2.5 IFFT clock gate
-------------------

The IFFT's clock gate stands beside the core multiplexer and the divider
gates in the middle of the die. Placed by its enable logic 44 um away, it
took a buffer of its own behind the clk_div2 gate, and the IFFT branch
behind the two gates sets the latency of every tree: the core registers
arrived at up to 357.7 ps at SS on such a layout, against the 350 ps
budget.

2.6 Host tree in test mode
--------------------------

In test mode ``scan_clk`` reaches the host registers through the host
multiplexer alone, and the registers of the core port through the core
multiplexer, a divider gate and a deeper tree. The host tree was about
95 ps ahead at SS in shift mode, and the hold repair put over 1,000 buffers
on the data paths from the host registers into the core port, which the
capture cycle uses in both directions. The clock tree stage measures the
mean shift arrival of up to 200 host registers and 200 core port
registers at SS, and puts BUFx12f cells one by one on the host
multiplexer's test input until the host registers are within 10 ps of the
core port or later (at most 12). Build gate5 took six, from 302.6 to
403.0 ps against 398.0 ps, and the hold buffers of those paths fell from
1,190 to 15. The functional ``hclk`` path does not pass through the
chain, and its cells are named ``hclk_test_delay_*``.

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

Eight chains are stitched after the first global placement, one on each
pair of ports ``scan_in[i]`` and ``scan_out[i]``. The chains are balanced, so
that loading a pattern takes as few shift cycles as possible, and a chain
may pass from one clock tree to another through a lock-up latch.

The scan flops of the netlist fall into the four clock domains below, each
of which is one tree in shift mode.

==========  =========
Domain      Flops
==========  =========
clk_div2    7,229
clk_div4    4,365
hclk        583
clk_core    533
Total       12,710
==========  =========

The mean chain is 12,710 / 8 = 1,588.75 flops, and the longest chain may
exceed it by 1% (1,604 flops). The domains are laid end to end, largest
first (clk_div2, clk_div4, hclk, clk_core), and the sequence is cut into
six chains of 1,589 flops and two of 1,588. Release 1.2 had one flop fewer
on clk_div4, ``port_closed`` of release 1.3, which is in the RTL from
release 1.4 on. A chain changes tree only
where a domain ends inside it, so the four domains give three changes.

Three changes is the least that these sizes allow. A chain that holds k
domains has k - 1 changes, and clk_div2 needs at least five pieces of 1,604
flops or fewer and clk_div4 at least three, so ten pieces lie on eight
chains. Two changes would mean exactly ten pieces, with hclk and clk_core,
which are too small to fill a chain, each sharing a chain or sharing one
together. In every such split, what is left of clk_div2 and clk_div4 needs
seven chains where six remain, or eight where seven remain.

Each domain is cut into strips of flops from west to east, one strip for
each of its pieces, and each strip is walked as a snake over bands of
5.4 um. A domain may run from east to west instead, and of these choices
the one with the least distance between the strips that meet at a change
is taken. Each piece is walked from the end nearer the flop before it, or
nearer the scan input pin for the first piece of a chain. The placement log
prints the plan, and the layouts of run int1 and build gate5 have the
chains below (chain 5 held 1,588 flops in int1).

=====  ======  ====================================  ===========================
Chain  Flops   Domains in order                      Lock-up latches
=====  ======  ====================================  ===========================
0      1,589   clk_div2                              none
1      1,589   clk_div2                              none
2      1,589   clk_div2                              none
3      1,589   clk_div2                              none
4      1,589   clk_div2 873, clk_div4 716            1, on clk_div2
5      1,589   clk_div4                              none
6      1,588   clk_div4                              none
7      1,588   clk_div4 472, hclk 583, clk_core 533  2, on clk_div4 and hclk
=====  ======  ====================================  ===========================

Once the trees are built, each piece of a chain between flops that stay
(a port, a latch, an inverter or an output buffer at either end) is walked
again leaf by leaf of the clock tree (flow/scan_leaves.tcl), because a link
between two leaves needs hold buffers wherever the capturing leaf is the
later one. In build gate5 the links that change leaf fell from 2,665 to
469, and the hold buffers on scan links from 946 in release 1.3 to 82
(Hold Buffers by Cause).

In shift mode the hclk tree reaches its flops well before the other three,
because it starts at its own multiplexer near the north gap. From release
1.4 on, six buffers on that multiplexer's test input bring the host
registers near the core port's arrival in test mode (section 2.6), and the
latch below is still needed for the links that change tree. In the first
layout with balanced chains (run scan12) at FF, the latch of chain 7 on hclk is clocked at 118.3 ps and the
clk_core flop after it at 227.5 ps, so a link straight from the hclk flop
would see 109 ps of skew against its hold check, more than the
clock-to-output delay of the launching flop. The three core trees end at
one common target, but are still separate trees, so every change of tree
gets a latch.

The latch is a DLLx1_ASAP7_75t_R, which is transparent while CLK is low
and has a non-inverting Q. It is placed at the last flop of the launching
piece, and its CLK is put on that flop's clock net, so the tree builder
clocks it with its launching flop. It closes on the same rising edge at
which the launching flop changes, so its hold check is that of a link
within one tree. It opens on the falling edge, and the next flop takes the
bit on the following rising edge, half a period later, whatever the skew
between the two trees. A latch adds no shift cycle and no inversion. The
shift constraints allow no time borrowing through the latches, so the link
into a latch is held to the falling edge and the link out of it starts
there.

No piece ends on the first flop of a synchronizer. The last QN of a chain
drives a port and the last QN of a piece drives a latch, and the crossing
check takes either for a second reader of that flop. Within a piece the SI
paths are cut off while ``scan_en`` is low. ``scan_in[i]`` drives the first
SI of chain i, each QN drives the next SI or latch, and the last QN drives
``scan_out[i]`` through a buffer of its own, which replaces the tie and the
port buffer that the RTL has there. Cells named ``spare_*`` are on no
chain.

``scan_en`` reaches every SE pin and every functional clock gate through a
buffer tree that is built by location. Loads are grouped into clusters of
at most 24, each driven by a BUFx4 at the cluster centre, level by level
until the port drives 24 or fewer. The global placement that follows the
stitch places the new buffers and latches.

4. Checks
=========

The placement stage fails on a supply pin that is on no supply net, on a
broken power grid, and on a macro that is not fixed, is turned, overlaps
another or leaves the core. The floorplan check then holds the placed DEF
to the rules below.

==============================================  ================================
Rule                                            Limit
==============================================  ================================
Utilization at the first placement              64%, within 2 points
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
                                                ``scan_out[i]``, the longest
                                                within 1% of the mean, one
                                                lock-up latch on the launching
                                                tree at each change of clock
                                                tree and none elsewhere, no
                                                chain or latch fed by a
                                                synchronizer first stage
Scan flops                                      every one on a chain
``scan_en``                                     reaches every SE pin
Spare cells                                     the rules of section 5.6
Die, rows, macro places, power grid             those of the release 1.6
                                                reference
==============================================  ================================

The last row is held by scripts/frame_compare.py against a reference of
the release 1.6 outline (tests/cases), which ``make frame-reference``
writes from the layout that its header names. The same comparison against
the reference of release 1.1 failed on a copy of that release's DEF with
one macro moved by 54 nm and on one with a single M7 stripe removed.
``make lef-compare`` holds the name, kind, layers and side of every pin of
the hand-off LEF, and the order of the pins along each side, to the 1.1
abstract, and allows a new size and new pin places. ``make
lef-compare-fault`` runs it on copies with the first two east pins
exchanged and with a west pin moved to the south side, each of which must
fail.

5. Spare Cells
==============

The layout carries clusters of unused cells, so that a logic fix after
tape-out can be made in the metal and via layers alone. Each cluster holds
the same mix of gates and flops and one tie cell. The clusters are inserted
after the second global placement and legalized with the rest of the
design, so every spare sits on a row in its own place before the clock
trees are built. Every spare input is tied low through its cluster's tie
cell, every spare output is left open, and the gates and tie cells are held
from resizing and removal (dont_touch) from placement onwards.

5.1 Number and Mix
------------------

The plan is 1 to 2% of the function's cells. Each cluster holds the cells
below, all of RVT, the Vt of about 90% of the synthesized logic. The gates
are the smallest sizes that the flow itself may use, since the fractional
sizes are barred. The inverters are x2, so that one can also drive a
rerouted net of some length.

=====  ======================  =====  ==========  ============================================
Kind   Cell                    Count  Area (um2)  Reason
=====  ======================  =====  ==========  ============================================
inv    INVx2_ASAP7_75t_R       3      0.0583      Inverting a condition is the most common
                                                  control fix, and the multiplexer needs one
                                                  for its select
buf    BUFx2_ASAP7_75t_R       2      0.0729      Repairs a slow or heavily loaded rerouted net,
                                                  or adds hold delay
nand   NAND2x1_ASAP7_75t_R     2      0.0875      Qualify an enable or a next-state term,
nor    NOR2x1_ASAP7_75t_R      2      0.0875      and with inverters any small function
aoi    AOI22x1_ASAP7_75t_R     1      0.1458      Adds an AND-OR term to a next-state
oai    OAI22x1_ASAP7_75t_R     1      0.1458      equation in one level
mux    AO22x1_ASAP7_75t_R      1      0.1312      2:1 multiplexer with a spare inverter on the
                                                  select, because the library has no MUX2
xor    XOR2x1_ASAP7_75t_R      1      0.1750      Comparator, count or polarity fixes
xnor   XNOR2x1_ASAP7_75t_R     1      0.1750
flop   DFFHQNx1_ASAP7_75t_R    2      0.2916      A new state bit or a retimed signal
tie    TIELOx1_ASAP7_75t_R     1      0.0437      Holds every input of the cluster low
=====  ======================  =====  ==========  ============================================

A cluster therefore holds 16 spare cells and a tie cell in 2.07 um2. The
spare flops are plain flops, not scan flops, so the scan chains do not
include them.

5.2 Placement
-------------

The clusters are placed by query, never at fixed coordinates, so the same
rules serve any netlist in the frozen outline.

* The core is cut into a grid of 10 columns and 6 rows (23.95 um by
  25.20 um). A region gets a cluster when at least a third of its area lies
  outside the macros and their 2 um halos. The cluster is centred on the
  point of the region nearest its centre that is free of macros and halos,
  and free of the pair channels' soft blockages where the region allows.
  Of the 60 regions, 36 qualify in run fpA.
* Each control area gets one cluster more, centred on the area's register
  nearest the median position of all its registers. The areas are found by
  register name in the flat netlist, as listed below.

The control areas are the following.

==========  ===========================================  =================================
Area        Registers                                    Logic
==========  ===========================================  =================================
band0..3    ``u_buffer_bank.g_band[i].u_buffer.*``       Slot allocation and playback of
                                                         each symbol buffer
playback    ``u_buffer_bank.u_control.*``                Common start and ``tx_active``
ahb         ``u_ahb_regs.*``                             AHB-Lite slave and registers
coreport    ``u_core_port.*``                            Core side of the register port
loop        ``u_back_end.u_loop.*``                      Budget loop
reset       ``u_reset_control.*``                        Reset sequencing
==========  ===========================================  =================================

The cells are named ``spare_<cluster>_<kind><n>``, where the cluster is
``g<column>_<row>`` (column 0 at the west edge, row 0 at the south edge) or
the control area's name, and the tie cell and its net are
``spare_<cluster>_tie`` and ``spare_<cluster>_low``. The placement stage
lists every spare with its cluster, kind, cell, hold state and clock in
``spares.rpt`` in its folder.

5.3 Clocks of the Spare Flops
-----------------------------

The spare flops are connected to the root nets of ``clk_core``,
``clk_div2`` and ``clk_div4`` before the trees are built, so the tree
builder treats them as ordinary leaves. The divided roots are the outputs
of the two divider gates, where the constraints define the clocks, and the
core root is the core multiplexer's output. Spares never hang behind a
functional clock gate (the IFFT's gate clocks most of ``clk_div2``),
because they would then be clocked only while that gate is open.

The first flop of a cluster takes the root that clocks the most registers
within 15 um of the cluster, and the second takes the runner-up where there
is one. A cluster with no root register within reach takes the nearest
one's root. Spare leaves far from a root's own registers stretch that tree,
which moved the macro clock balance in a trial that took the clock of
every register, gated or not, and stopped the build at the 45 ps crossing
bound of the clock tree stage.

The flops are held only once the trees are built, because a held flop
stops the tree builder. The clock tree stage then traces each spare flop
through the clock buffers to the root it was given and stops the build if
one is off its tree.

5.4 Use in an ECO
-----------------

A spare is free while its inputs sit on its cluster's tie net and its
output has no net. An ECO script finds the free spares of the kind it
needs by name and takes the one nearest the logic it changes. It moves the
inputs from the tie net to the nets of the fix and connects the output,
then reroutes only the touched nets on the routed database: incremental
global routing, the old wires of the touched nets removed, and detailed
routing. Because every spare is already placed with its implant and
diffusion, no base layer changes. A spare flop already has its clock from
the built tree, so only D and QN are rewired and the tree keeps its skew.
The hold on the spares keeps repair in later stages from resizing or
removing them, and a used spare stays held unless the ECO releases it.

5.5 Figures
-----------

The figures below come from the final layout of run int1, printed by
``python3 scripts/spare_report.py --def build/final/marietta_dmx.def
--spares build/place/spares.rpt``. The run that decided the placement of
the spare flops, with the clock trees before and after, is recorded in
runs/layout_1.2.rst.

================================  ====================================
Figure                            Value
================================  ====================================
Clusters                          53 (44 grid regions, 9 control areas)
Spare cells, ties excluded        848
Tie cells                         53
Spare flops                       106 (clk_core 23, clk_div2 22,
                                  clk_div4 61)
Share of the function's cells     1.48% of 57,305 at placement,
                                  1.36% of 62,447 in the final layout
Area, ties included               109.7 um2
Share of the core                 0.25 points of 54.3% utilization
Share of the used area            0.46%
================================  ====================================

5.6 Checks
----------

``make check-floorplan`` holds the placed layout to the rules below, in
addition to those of section 4.

===========================================  ==================================
Rule                                         Limit
===========================================  ==================================
Spare cells against the listing              every one placed with its cell,
                                             none unlisted
Spare cells, ties excluded                   1 to 2% of the function's cells
Mix                                          every cluster as in section 5.1
Inputs                                       every one on its cluster's tie
                                             net, and nothing else on it
Outputs                                      none drives a load
Hold                                         every gate and tie cell held
Spare flops                                  below the root of clk_core,
                                             clk_div2 or clk_div4, as listed
Grid                                         a cluster in every region at
                                             least a third free of macros
Control areas                                a cluster within 15 um of each
                                             area's median register position
===========================================  ==================================

The spare report repeats these rules on the final layout. A DEF does not
carry dont_touch, so the hold of the gates and tie cells is taken from the
placement's listing, and an unchanged cell in the final layout shows that
it held. The flops are held and traced to their roots by the clock tree
stage, as section 5.3 describes.

The same check runs on the final DEF. Its fillers and the cells that the
clock trees and repair added leave the utilization of the first placement
unknown there, so that rule is printed as not applicable (SKIP) with the
figure found, and every other rule is held as on the placed DEF.

After an ECO the check takes the ECO's listing of used spares
(``--eco-spares``), a tab-separated table with the columns spare, cluster,
kind, pin and net and one row for every signal pin of each used spare,
``-`` standing for a pin on no net. Every pin of a listed spare must be on
exactly its listed net, and a row that names a spare, pin or net missing
from the DEF fails. A spare that is not listed must still be free. The
count, mix, hold, clocks and places of the spares are held as before.

5.7 Use in Release 1.3
----------------------

This section and the next describe the ECO of release 1.3, whose stages
and scripts are in commit ``bd7de62`` and left main with release 1.4. The
1.4 layout has the change in its RTL and uses no spare.

Release 1.3 keeps the payload port closed after a core reset until the
first configuration copy (Specification, sections 4.1.2 and 4.7.5). The
change adds one state bit and one gate term to the 1.2 logic, and is made
from spares of the 1.2 layout in the metal and via layers alone. The state
bit is ``port_closed`` of the core port, on ``clk_div4``, set by
``reset_div4`` and cleared by ``copy_load``. The term gates the next state
of the ``pl_ready`` register.

The mapping below follows from the cluster mix of section 5.1. It needs no
inverter, because both existing signals are taken in the polarity that the
spares need.

* The state bit takes the free spare flop on ``clk_div4`` nearest the clock
  gate of the configuration shadows, whose enable carries the clear. The
  core port's cluster has one on that root. A spare flop has no reset pin,
  so the reset becomes part of its next state. ``reset_div4`` is a
  core-clock register that stays high for at least two ``clk_div4`` edges
  before its release, so the flop is set before the core reset ends. The
  flop holds ``port_closed``, and its QN output gives the open level.
* The next state ``reset_div4 | (port_closed & ~copy_load)`` is the OAI22
  nearest the flop, ``~((open | EN) & RB)``. EN is the shadow gate's enable
  (``copy_load | reset_div4``) and RB is the inverted ``reset_div4``, which
  the reset register gives on its QN. With the reset high RB is low and the
  flop is set, and with it low EN equals ``copy_load``. Input B2 stays on
  the tie net.
* EN and RB each reach their loads through a tree of buffers and
  inverters. The ECO taps the net of each tree that has the wanted
  polarity, lies nearest the OAI22 and whose wires stay on M1 to M4, so that
  rerouting it leaves the upper masks alone. The gate's own enable net runs
  on M5 and is not taken.
* The flop lies at the core port, about 230 um (x plus y) from the
  ``pl_ready`` register at the west edge. The BUFx2 nearest the flop drives
  the open level, and the BUFx2 nearest the midpoint repeats it, because a
  single BUFx2 over the whole length gave a slew of 345 ps at the far input
  against the library's 320 ps (first ECO build, runs/eco_1.3.rst).
* ``pl_ready``'s next state is the AO22 nearest that register, used as a
  two-input AND of the old next-state net and the repeated open level.
  Inputs B1 and B2 stay on the tie net, which holds their term at 0.

The ECO stage (``flow/eco2.tcl``) finds each spare by kind, clock and
distance among the free spares of the placement's listing, and writes the
spares it used, with every pin's net, to ``spares_used.tsv``. The targets
below follow from the mapping. The run record gives the built figures
beside them.

=====================================  =============================================
Target                                 Value
=====================================  =============================================
Spares used                            5 (one flop, one OAI22, two BUFx2, one AO22)
Cells added, removed, moved, resized   0
Nets routed                            11: five new, the EN and RB taps, the old
                                       next-state net of ``pl_ready``, three tie nets
Routing layers                         M2 to M4
Masks that may change                  M1 (via enclosures), V1, M2, V2, M3, V3, M4
Masks kept                             every base layer, V4 and above
=====================================  =============================================

M4 is the lowest top layer that serves, because the macros' pins lie on M4
and global routing refuses a top layer below them. The new V1 vias land on
the cells' M1 pins, and their M1 plates lie inside the pin shapes, so the
M1 mask stays as it is (section 5.8). Sign-off's frozen check counts a new
V1 via as a change on M1 as well, so M1 is not among the layers that its
``[frozen]`` table holds, and the GDS comparison shows that mask equal. The touched nets are
routed in a scratch copy of the database in which every other net is made
special, its wires copied shape by shape, so the router treats them as
fixed. Their wiring is then spliced into the patched DEF, and every other
statement of the 1.2 DEF stays as it was.

The used flop is a plain flop and stays off the scan chains, because a
scan flop in its place, or a chain rewired through it, would change base
layers or the chains' order and length at the top. In the shift
mode ``clk_div4`` passes every ``scan_clk`` edge, so the flop loads its
next state in each shift cycle. After a pattern is loaded it holds the
value given by the chain state of the last shift cycle, and after a capture
cycle the functional next state. Its only load is the next state of
``pl_ready``, a scan flop, so a test sees it through that register one
capture later.

5.8 GDS Comparison
------------------

The comparison below served release 1.3 and is in commit ``bd7de62``.

A change made in the metal and via layers alone is shown by comparing the
GDS of the changed layout with that of the released one. The comparison
flattens and merges each layer and datatype of both files and measures the
XOR of the two in tiles on several threads. The layers are named as the
kit's layer properties name them, and each falls in one of the classes
below.

=====  ==============================================  ============================
Class  Layers                                          A difference
=====  ==============================================  ============================
base   well, fin, Gate, GCut, Active, Nselect,         fails the comparison
       Pselect, SDT, LVT, SLVT, LIG, LISD, V0,
       BOUNDARY, DIEAREA, and any layer that the
       kit does not name
metal  M1 to M9, V1 to V9 and Pad, every datatype      is listed as a changed mask,
       but pins and labels                             and fails when the mask is
                                                       not in the allowed list
label  pin, label and text datatypes (M1 pin, M5       is listed only
       label, TEXT)
=====  ==============================================  ============================

Pin and label shapes name the nets for extraction and are not masks. A
cell's pin shapes move with its drawn layers, and a port's pin shape with
its metal, so a change that matters always shows on a mask as well. Text
strings are compared by string and position on every layer and are counted
beside the XOR.

The comparison also fails when a layer is held by one file only and when a
file cannot be read, so a metal layer that the released layout leaves empty
cannot take new wires unnoticed. The allowed list names the masks that a
change may alter, so that its sign-off states that only these changed.

``make gds-compare GDS_CHANGED=<file> GDS_ALLOWED="<masks>"`` compares
against the released layout of the build folder, and
``make gds-compare-faults`` runs the comparison on damaged copies of that
layout (a logic cell moved by one site, an M2 shape moved by one track with
and without M2 allowed, a V9 box added, a truncated and a missing file).
The GDS of release 1.2 (118 MB, from the final DEF of run int1, SHA-256
``d0d64ac8b80e``) compared with itself at 4 threads took 2 min 46 s, of
which reading both files took 8 s.
