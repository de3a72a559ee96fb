.. ============================================================================
.. area_1.6.rst : area plan of release 1.6
.. ============================================================================

==============================
Release 1.6 Area Plan
==============================

Release 1.6 places the netlist of release 1.5 on a smaller outline, sized
for 64% utilization at the first placement with an aspect ratio of 1.6 to 1.
The RTL, pins, pin order, scan plan, spare rule and every target of both
speed grades stay. This plan was written before the layout was settled,
from runs of the flow on the 1.5 netlist (commit 525cf39 plus the scripts
named below). Section 10 sets the plan beside the built layout.

1. Core Size
============

The core is derived as in floorplan section 1.1, with the counts of the 1.5
netlist (synthesis at 1.25 GHz, build b12). The tap estimate counts two row
ends and one tap per 25 um of every row of the new core.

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

The total over 0.64 is 36,205 um2. The height at 1.6 to 1 is 150.43 um,
which rounds to 151.20 um, 70 steps of 2.16 um (560 rows, and whole M4
pitches for the macro pins at both row edges). The width is the area over
the height rounded up to the site, 239.49 um, for an aspect ratio of 1.584.
With the margin of 2.16 um the die is 243.81 um by 155.52 um, or
37,917 um2, 82.4% of the 46,036 um2 of releases 1.0 to 1.5 and inside the
39,000 um2 of the release goal. The floorplan stage measured the 1.5
netlist at 64.0% of this core (run fpA).

2. Macro Rows
=============

The 22 macros stay in a north and a south row of facing pairs, flush with
the core edges, because the data flow is unchanged: tables and bands 0 and 1
feed the middle band from the north, the payload FIFO, the IFFT lines and
bands 2 and 3 from the south. At 239.49 um a row no longer holds what it
held with channels of 12 um, as the table below shows.

=====  ====================================  ==================  ==================
Row    Contents                              12 um channels      10 um channels
=====  ====================================  ==================  ==================
North  Tables, bands 0 and 1 (5 pairs)       227.20 um           217.20 um
North  AHB-Lite gap left of 239.49 um        12.29 um            22.29 um
South  FIFO pair (20 um channel), IFFT pair  65.44 um            63.44 um
South  Bands 2 and 3 (4 pairs)               181.76 um           173.76 um
South  Left of 239.49 um                     -7.71 um            2.29 um
=====  ====================================  ==================  ==================

With 12 um channels the south row is 7.7 um too long, and the north gap
would hold the 92 AHB-Lite pins only at a pitch of 0.09 um, under the two
M5 tracks that every pin plan since release 1.1 keeps. No other split of
the eleven pairs fits either, because the north row with any further pair
is longer than the core. The channels were therefore narrowed, and two
ways of doing so were judged in section 8.

Candidate A (chosen) narrows every 256x64 and IFFT channel to 10 um and
keeps the FIFO channel at 20 um. That channel has been 20 um since the
first routed layout, because both macros of the pair bring all their pins
into it and 12 um left the router's markers. Candidate B narrows the 256x64 channels to 11 um, the FIFO
channel to 14 um and the IFFT channel to 11 um, for a north gap of 17.29 um.

A 10 um channel keeps 6 um between the halos for repair buffers and the
pin escapes of a 256x64 pair. The detailed router of the 1.5 layout used
M2 to M4 in the 12 um channels, and the candidate routes of section 8 find
no overflow in any channel at 10 um. Halos stay 2 um, hard for the placer
and cut from the rows, and each pair channel keeps its soft blockage.

3. Pins
=======

Every pin keeps its name, layer, side and order along its side, as the
1.1 abstract (equal to 1.5's) gives them in flow/pin_plan.tsv. The flow
places each side's pins in that order in the side's region of the new
outline, keeps the plan's spacing where the region holds it, and otherwise
scales every gap of the side by one factor, never under two tracks
(0.096 um). The regions and the placed spans of run fpA are listed below.

=========  =====  ===========================================  =========================
Side       Pins   Region                                       Placed span (um)
=========  =====  ===========================================  =========================
West       13     middle band, 8 um clear of both rows         y 52.236 to 53.388 (as 1.5)
East       25     middle band, 52.16 to 103.36 um              y 52.236 to 103.356
South      21     within 20 um of the centre line, 121.905 um  x 101.916 to 141.852
North      92     north gap inside its halos, 134.48 to        x 134.604 to 152.700
                  152.77 um
=========  =====  ===========================================  =========================

The east pins lose 23% of their spacing (66.24 um of span in 51.12 um),
the north pins are pressed from 34.18 um to 18.10 um, and the west and
south pins keep their spacing. clk_core lands at x 121.884 um, 0.02 um from
the centre line.

4. Power Grid
=============

Release 1.5 signed off 2.89% static drop on VSS at 1.25 GHz (20.2 mV of
0.7 V), at the IFFT stage 2 lower line. That register file draws 4.9 mW on
the workload in 8.36 x 28.0 um and is fed only through its M4 supply pins,
which the M5 straps of the macro grid (pitch 5.40 um) cross at only two
VDD and one VSS strap. The drop is
set by the macro feed, not by the cell rows, whose worst point was 7.9 mV.

The drop was estimated with scripts/ir_estimate.tcl, which gives each cell
its power on the workload from the instance table of the 1.5 sign-off at
1.25 GHz (the larger of that figure and the stated 2.95 mW per 256x64 and
1.77 mW per 1R1W macro), the kit's layer and via resistances, and sources
on the M9 straps. On the 1.5 final layout it gives 21.3 mV on VSS against
the sign-off's 20.2 mV, at the same macro, but 11.6 mV on VDD against
15.0 mV, so it reads VSS about 5% high and VDD about 23% low. Its power
is 87.2 mW, with 64.2 mW in the macros, where sign-off counted 101.2 mW.
The figures below are the estimate's own. Scaled by each rail's ratio on
the 1.5 layout, grid1 gives about 13.3 mV on both rails (1.9%).

=====  ==============================================  ============  ============  ==========================
Run    Grid on the 64% core (candidate A, placed)      VDD (mV)      VSS (mV)      Worst point
=====  ==============================================  ============  ============  ==========================
grid0  1.5 grid                                        11.8          21.6 (3.1%)   IFFT stage 2 lower line
grid1  macro M5 straps at 2.70 um                      10.3          13.9 (2.0%)   IFFT stage 2 lower line
grid2  core M7 straps at 5.40 um                       9.0           19.0 (2.7%)   IFFT stage 2 lower line
grid3  core M8 and M9 straps at 10.80 um               8.3           19.0 (2.7%)   IFFT stage 2 lower line
grid4  grid1 and grid2 together                        7.2           10.8 (1.5%)   IFFT stage 2 lower line
=====  ==============================================  ============  ============  ==========================

The 1.5 grid on the denser core would miss the 3% limit (3.1%). The grid of
release 1.6 halves the pitch of the macro grid's M5 straps to 2.70 um, with
the offset of 1.0 um from the macro edge as before. Each register file is
then crossed by three VDD straps and two or three VSS straps, and each
256x64 macro by six VDD and five or six VSS straps; a mirrored macro loses
the last VSS strap at its far edge. In release 1.5 the IFFT stage 2 lower
line had two VDD straps and one VSS strap, which is why its VSS drop was
nearly twice its VDD drop. That gives 2.0% at the candidate's placement and after its clock
tree (run fpA, 13.9 mV VSS, 10.3 mV VDD, cells at most 6.6 mV). The denser
M7 straps of grid4 would take a further 3 mV but also 6% of the M7 tracks
over the whole core, and were not taken. The core grid stays as in floorplan
section 1.4. The macros block M1 to M4 only, so signals can cross them on
M5, and the denser straps take 11.6% of the M5 tracks over the macros
instead of 5.8%. The 1.6 layout still carries 7.9 mm of signal wire on M5
over the macros (1.5: 5.9 mm).

5. Clock Trees
==============

The clock cells stay at the core centre and the host multiplexer below the
north gap, both found by query. The shorter die shortens the trunks to the
macro rows by about 8 um each. The trees of candidate A (run fpA, tree
stage, estimated wires, SS) are listed below against the 1.5 layout.

==========  ====================  ====================  ===========
Domain      fpA mean / skew (ps)  1.5 final (ps)        Target (ps)
==========  ====================  ====================  ===========
clk_core    336.9 / 18.3          325.3 insertion       350
clk_div2    338.0 / 30.0          356.5 insertion       420
clk_div4    336.6 / 33.5          344.4 insertion       420
hclk        210.8 / 7.3
==========  ====================  ====================  ===========

The largest crossing mismatch of the tree stage is 27.9 ps at SS (div4 to
div2) and 19.1 ps at FF, inside the own aim of 40 ps. The estimated clock
wires read later than routed ones, so the insertion of the tree stage is an
upper bound.

6. Converter Inputs
===================

The converter inputs had 1.2 ps of setup at SS at 1.25 GHz in release 1.5,
with their window placed by the layout: the port registers stand beside the
east pins on a branch of their own through four buffers, with hold repair
aimed at 4 ps. The east pins now span 51.1 um instead of 66.2 um. At global route,
before the route stage's repair, candidate A meets the 1.25 GHz setup at
the converter ends with 2.5 ps and candidate B misses it at 6 ends by up
to 4.1 ps (section 8). Setup at SS is only half of that window, because
hold is checked at SS and TT as well as at FF, and the window at SS is
about 12 ps wide for each input, less than the 25 ps of one hold buffer
at SS. The plan therefore has the route and ECO stages repair as in
release 1.5 and then, on the extracted wires, give the first cell of each
input the buffer size and threshold voltage that leave the most of setup
at SS and hold at SS and FF (Release 1.6 Layout Runs).

7. Scan and Spares
==================

The scan plan is unchanged: 8 chains, stitched by location after the first
placement, of 1,589 and 1,588 flops (within 0.1%), with 3 lock-up latches
(run fpA). The spare plan of release 1.2 gives one cluster per region of a
10 by 6 grid over the core that is at least a third free of macros, and one
per control area. On the smaller core 36 regions qualify (1.5: 44), so fpA
has 45 clusters with 720 gates and flops, among them 90 flops, and 45 tie
cells. By the check's own count, ties left out and over the 57,964 logic
cells of the placement, that is 1.24%, inside the rule's 1 to 2%.

8. Candidate Floorplans
=======================

Both candidates were run from the 1.5 netlist at 8 threads through
placement and the clock trees, then routed globally with the route stage's
layers and adjustments, overflow allowed and the constraints read, so that
the clock nets go on the clock layers (make judge-place and judge-route,
4 threads), and timed at SS with the constraints of each grade. Run fpA is
candidate A and run fpB candidate B. A first judge script read no
constraints and routed the clock nets as signals, and its route figures
(A -4.7 ps and B -5.4 ps at the converter) are not used.

Global route, by layer (usage of the layout's router):

=====  =============  =============
Layer  fpA usage      fpB usage
=====  =============  =============
M2     14.82%         14.46%
M3     24.48%         24.60%
M4     24.36%         24.49%
M5     9.65%          9.54%
M6     21.29%         21.44%
M7     10.57%         9.96%
Total  17.19%         17.09%
=====  =============  =============

Both end with no overflow on any layer, after 29 and 30 tracks of overflow
in their second round. The tightest gcell of fpA is at (130.0, 149.3) um,
over the corner of band 0's last macro beside the north gap, at 91% of what
the detailed router can fill, and that of fpB at (161.9, 58.1) um, in the
middle band above band 2, at 86%. The congestion map of each
(area_1.6_congestion_a.png and area_1.6_congestion_b.png beside this
record) was drawn by another router on the same placement, with the clock
nets among the signals and no overflow either. It shows the macros, whose
blocked layers leave little capacity, and a middle band that is busiest at
the IFFT and at the centre of the filter bank.

Setup at SS, worst slack in ps (failing ends) by group:

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Group       fpA place   fpB place   fpA route   fpB route   fpA place   fpB place   fpA route   fpB route
            1.25 GHz    1.25 GHz    1.25 GHz    1.25 GHz    1.0625      1.0625      1.0625      1.0625
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
converter   42.1        41.3        2.5         -4.1 (6)    183.3       182.5       143.7       137.1
payload     194.7       201.5       63.5        101.2       335.9       342.6       204.6       242.4
host        1070.2      1159.3      1067.8      1120.7      1070.2      1159.3      1067.8      1120.7
clk_div2    62.1        62.9        30.1        80.7        334.2       334.4       269.1       272.8
clk_div4    208.2       207.2       161.0       161.6       278.8       277.8       231.6       232.2
crossing    237.6       231.8       155.2       194.4       378.8       373.0       296.4       335.6
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The placement columns use ideal clocks and the route columns the built
trees. The clk_core group equals the converter group, whose ends are its
worst. IR drop at the tree stage with the grid of section 4: fpA 13.9 mV
(2.0%), fpB 12.4 mV (1.8%), both at the IFFT stage 2 lower line.

Candidate A was chosen. Both route without overflow, and A is the one that
meets the converter inputs at global route, where B misses them at six
ends. B's narrower north gap and its 14 um FIFO channel are the other
reasons against it. The FIFO pair brings every pin of both macros into its
channel, and 12 um of it left the router's markers before the first routed
layout, so 14 um would be a new risk, while A keeps the 20 um that has
routed clean in every release. A's own 10 um IFFT stage 2 channel holds the
416 pins of two 64x64 files, the densest pin edges of the block, and routed with no marker in every layout of the Release 1.6 Layout Runs. B's better div2 and payload
slack at global route is met either way, and its 0.2 points lower drop
leaves both near 2%. B was not taken to detailed routing.

9. Goals
========

The release goals are set from this plan before the layout, in both
configurations: die_area_um2 at most 39,000 (plan 37,917), cell_area_um2 at
most 10,100, power at most 88.0 mW at 1.0625 GHz and 104.0 mW at 1.25 GHz.
The shorter wires may lower the power, but the plan does not count on it.

10. Plan and Built Layout
=========================

The layout of release 1.6 is run e1 of the Release 1.6 Layout Runs, built
from the plan of candidate A with three changes that the plan did not
foresee: the converter-input window step and the two-round branch trim of
the ECO stage, and the port buffers at their pins. The table sets the
plan's figures beside those of e1 and its sign-off at each grade.

=========================================  ===================  ===================================
Figure                                     Plan                 Built (e1)
=========================================  ===================  ===================================
Die                                        243.81 x 155.52 um,  243.81 x 155.52 um, 37,917 um2
                                           37,917 um2
Utilization at the first placement         64.0% (floorplan)    64.8% (own check)
Cell area                                  goal 10,100 um2      9,880.2 um2
Global route overflow                      0 (fpA)              0
Router markers                             -                    0
Static drop, worst rail, 1.25 GHz          2.0% (estimate)      2.00% (sign-off, 14.0 mV)
Power, 1.25 GHz / 1.0625 GHz               goals 104.0 / 88.0   100.8 / 86.0 mW
                                           mW
Setup slack at SS, 1.25 GHz                converter +2.5 ps    +11.2 ps (sign-off, converter
                                           (global route)       inputs)
Hold slack, 1.25 GHz                       -                    +1.6 ps (sign-off, SS, converter
                                                                inputs)
Insertion delay, latest, SS                336.9 to 338.0 mean  313.0 / 349.0 / 334.1 ps
                                           (tree stage)         (clk_core, div2, div4)
Crossing mismatch, SS / FF                 27.9 / 19.1 ps       37.5 / 26.1 ps
                                           (tree stage)
Scan chains                                1,589 / 1,588        1,589 / 1,588
Spare clusters                             45                   45
Hold buffers                               -                    1,581 (1.5: 1,768)
=========================================  ===================  ===================================

The outline, rows, macro places, pin places and grid were built as
planned; the frame of e1 equals that of fpA. The drop came out as the
plan's estimate. The routed crossing mismatch is about 10 ps wider than the
tree stage's estimate, and the insertion delay about 20 ps shorter, since
estimated clock wires read later than routed ones. The converter inputs needed the ECO stage's window step,
which the plan foresaw in section 6.

11. Not Run
===========

Candidate B was not taken past global route, and its layout was not built
to GDS. The drop estimates of the plan rest on the power of the 1.5 layout
per cell, not on a workload run of the new placement. No power was
estimated for either candidate before the layout.
