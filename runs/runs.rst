.. ============================================================================
.. runs.rst : table of the layout and sign-off runs
.. ============================================================================

======================
Marietta-DMX Runs
======================

1. Run Table
============

Each row is one build of the layout from the RTL, named after the sign-off
run made on it, with the commit that holds its RTL and scripts. Setup is the
worst slack at SS and hold the worst at FF over both modes, as the whole
sign-off run reported them on extracted parasitics. From release 1.6 on,
hold is the worst over SS, TT and FF. Overflow is that of the
last global route, DRC the markers of the kit's deck that sign-off judges,
and the area the placed standard cells without fill and taps.

==========  ========  ===============  =========  ========  =====  ========  =====  ===========
Run         Commit    Stage reached    Setup ps   TNS ps    Hold   Overflow  DRC    Cell area
                                                            ps                      um2
==========  ========  ===============  =========  ========  =====  ========  =====  ===========
place1      31622e8   global place     +29.6      0         n/a    n/a       n/a    8,148 (synth)
full1       8c21867   GDS, sign-off    +43.4      0         +11.7  0         1      9,640.5
full2       acc668a   GDS, sign-off    +27.5      0         +1.0   0         1      9,686.9
full3       186be0e   SIGNOFF PASS     +40.0      0         +9.0   0         0      9,713.2
full4       73910c1   SIGNOFF PASS     +42.9      0         +3.9   0         0      9,730.2
full5       3d7edda   SIGNOFF PASS     +44.7      0         +7.9   0         0      9,776.2
rel1.0      1234884   SIGNOFF PASS,    +44.7      0         +7.9   0         0      9,776.2
                      release
eco1a       334389d   SIGNOFF PASS,    +43.2      0         +7.8   245       0      9,951.3
                      1.1 ECO
rel1.1      fdaff71   SIGNOFF PASS,    +43.2      0         +7.8   245       0      9,951.3
                      release 1.1
int1        4b7a18d   GDS, sign-off    +57.3      0         +7.8   1         0      10,100.2
int2        1c8aa92   SIGNOFF PASS     +57.3      0         +7.8   1         0      10,100.2
rel1.2      aa37a51   SIGNOFF PASS,    +57.3      0         +7.8   1         0      10,100.2
                      release 1.2
eco2a       1f2306c   1.3 ECO, FAIL    +57.4      0         +7.3   0         n/a    10,100.2
                      (two checks)
eco2b       ec4e609   1.3 ECO, all     +57.3      0         +7.6   0         0      10,100.2
                      but stale goal
rel1.3      bd7de62   SIGNOFF PASS,    +57.3      0         +7.6   0         0      10,100.2
                      release 1.3
g3          6461784   FAIL (goals,     +64.1      0         +11.4  n/a       n/a    10,106.0
                      no GDS)
sig5        a8eb1c5   SIGNOFF PASS     +54.8      0         +14.8  37        0      9,883.6
rel1.4      7b4769d   SIGNOFF PASS,    +54.8      0         +14.8  37        0      9,883.6
                      release 1.4
sig1250     275704a   SIGNOFF PASS     +1.2       0         +10.2  1         0      9,925.5
                      (1.25 GHz, b12)
sig1062     f098c15   FAIL             +142.3     0         +10.2  1         0      9,925.5
                      (constrained,
                      1.0625 GHz b13)
sig1062c    f8bd9a6   timing checks    +142.3     0         +10.2  1         n/a    9,925.5
                      pass (1.0625
                      GHz, b12 = b13)
rel1.5      7b23ace   SIGNOFF PASS,    +1.2 /     0         +10.2  1         0      9,925.5
                      release 1.5,     +142.3
                      both grades
sig1250w1   4136c2f   SIGNOFF PASS     +4.4       0         +2.3   3         0      9,978.9
                      (1.25 GHz, w1)
sig1250e1   afa7e23   SIGNOFF PASS     +11.2      0         +1.6   1         0      9,880.2
                      (1.25 GHz, e1)
sig1062e1   afa7e23   SIGNOFF PASS     +152.4     0         +1.6   1         0      9,880.2
                      (1.0625 GHz e1)
rel1.6      2259576   SIGNOFF PASS,    +11.2 /    0         +1.6   1         0      9,880.2
                      release 1.6,     +152.4
                      both grades
sig1250cw1  fa4ca2a   SIGNOFF PASS     +6.6       0         +5.6   1         0      9,880.5
                      (1.25 GHz, cw1)
sig1062cw1  fa4ca2a   SIGNOFF PASS     +147.8     0         +5.6   1         0      9,880.5
                      (1.0625 GHz,
                      cw1)
rel1.7      cfa4cce   SIGNOFF PASS,    +6.6 /     0         +5.6   1         0      9,880.5
                      release 1.7,     +147.8
                      both grades
sig1250m2   3dd7cba   SIGNOFF PASS     +6.1       0         +6.3   1         0      9,956.4
                      (1.25 GHz, m2)
sig1250m3   fccafe9   SIGNOFF PASS     +8.0       0         +7.4   1         0      9,957.1
                      (1.25 GHz, m3)
sig1062m3   fccafe9   SIGNOFF PASS     +149.1     0         +7.4   1         0      9,957.1
                      (1.0625 GHz,
                      m3)
rel1.8      e9ee57e   SIGNOFF PASS,    +8.0 /     0         +7.4   1         0      9,957.1
                      release 1.8,     +149.1
                      both grades
sig1250n2   b91fae3   SIGNOFF PASS     +10.8      0         +9.6   1         0      9,903.0
                      (1.25 GHz, n2)
sig1062n2   b91fae3   SIGNOFF PASS     +151.9     0         +9.6   1         0      9,903.0
                      (1.0625 GHz,
                      n2)
rel1.9      7ed4e59   SIGNOFF PASS,    +10.8 /    0         +9.6   1         0      9,903.0
                      release 1.9,     +151.9
                      both grades
==========  ========  ===============  =========  ========  =====  ========  =====  ===========

The place1 slack is from ideal clocks on estimated wires (runs/first_placement.rst).
Run eco1a is not a build from the RTL. It is the functional ECO of release
1.1 on the final database of full5, rebuilt by make. Its overflow is that
of the incremental global route of the touched nets, 245 tracks over the
adjusted capacity on 232 edges, all of which still had free tracks, and the
detailed route left no violation (runs/release_1.1.rst).
Runs int1 and int2 are the first layout of release 1.2 and its second whole
sign-off. The commits between them changed no RTL or layout script, so int2
judged the layout of int1. The whole sign-off of int1 failed four checks,
DRC and LVS on a GDS that predated the layout among them. With the GDS
written, DRC found no marker, and none of the four needed a layout change
(runs/layout_1.2.rst).
Runs eco2a and eco2b are not builds from the RTL. They are the metal-only
ECO of release 1.3 on the final database of int1, rebuilt by make, whose
touched nets were routed with every other net held fixed, so their overflow
is that of the scratch global route of the touched nets alone. eco2a was
judged by sign-off's checks of the logic, timing and layout only, and
failed slew at the far end of its long net and the frozen V4 and M5 layers.
eco2b's whole sign-off passed every check but the nets_rerouted goal, which
still held the first mapping's nine nets and was set to eleven afterwards
(runs/eco_1.3.rst). The release run rel1.3 rebuilt the layouts of int1 and
eco2b byte for byte and passed the whole sign-off of both configurations
with the release bars (runs/release_1.3.rst).
Runs g3 and sig5 are the whole sign-off runs of builds gate3 and gate5 of
release 1.4 (runs/layout_1.4.rst). g3 ran without a GDS, so its drc and lvs
checks could not run, and it failed the cell area goal with 10,106 um2 and
the record of release 1.3's figures, but it gave the first power of the
gated layout, 86.1 mW. sig5 passed every check and wrote the record. Its
overflow is the 37 tracks on 35 gcell edges that the last global route
left, which detailed routing cleared. The release run rel1.4 rebuilt the
layout of gate5 byte for byte and passed with the release bars
(runs/release_1.4.rst).
Two more builds, with the placement density at 0.70 and the old and new
macro clock branches, were routed to judge the branches and had no sign-off
run. They are recorded in runs/clock_balance.rst.
Runs sig1250m2, sig1250m3 and sig1062m3 are the whole sign-off runs of
release 1.8's layouts m2 and m3 (runs/layout_1.8.rst). sig1250m2 passed
every check, but the project's clock report missed the core insertion
delay and the crossing aim on m2, which the ECO stage of m3 mends. The
figures of runs/signoff.csv were renewed from m3 by runs of the checks that
give them with --record (rec1250m3 and rec1062m3), whose figures equal
those of the whole runs.
The release run rel1.8 rebuilt m3 byte for byte from a clean clone of
``e9ee57e`` and passed the whole sign-off of both grades with the release
bars and every own check. A first release run on ``724763b`` had stopped
on a fault case sized for release 1.7, which ``709d5d2`` resizes
(runs/release_1.8.rst).
Runs sig1250n2 and sig1062n2 are the whole sign-off runs of release 1.9's
layout n2, whose first build n1 stopped at placement (runs/layout_1.9.rst).
The figures of runs/signoff.csv were renewed from n2 by runs of the checks
that give them with --record (rec1250n2 and rec1062n2), whose figures equal
those of the whole runs.
The release run rel1.9 rebuilt n2 byte for byte from a clean clone of
``7ed4e59`` and passed the whole sign-off of both grades with the release
bars and every own check (runs/release_1.9.rst).

2. Records
==========

2.1 full1: first whole sign-off
-------------------------------

The first layout was routed with no router marker and timed positive in
both modes at every corner, so 22 of the 27 judged checks passed. Five
failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 10 unread inputs not listed under [[allow]] ...
   FAIL  crossings    fail unlisted/func: 998 crossings with no [[crossing]] entry ...
   FAIL  electrical   fail port_buffers: 32 ports meet logic with no buffer or pad between ...
   FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
   ERROR record       error run: runs/signoff.csv has no row for marietta_dmx

The unread inputs are AHB bits that no register uses and a reserved strobe
bit, and they were listed with reasons. The crossings are the host
handshake, which had no entries yet. The request synchronizer is cleared by
the div4 domain reset, which is not a reset of the design's ports, so its
entry names that reset under ``gated_by``. Every input port now drives a
buffer of its own (flow/place.tcl). The record row is written by the last
run with ``--record``.

2.2 full2: crossings and port buffers
-------------------------------------

With those fixes, 27 checks passed and only DRC failed, again with one
marker of rule V0.M1.AUX.3, now at (190.51, 93.01) on an OR2x2 cell. The
first marker had been on an AOI21x1 cell. Both lay where a router wire on
M1 met the cell's own V0, so signal routing was moved to M2 to M7, which
the specification's M1 to M7 allows. The deck runs on 98 of the die's 486
windows, so a marker outside them is not seen.

The project's clock report on this layout missed the arrival mismatch at
SS, as the table below shows, while full1's layout had met it.

==================  ======  ======  ======
Crossing at SS      full1   full2   Limit
==================  ======  ======  ======
clk_core to div2    26.7    48.7    50
clk_div2 to div4    28.7    50.3    50
clk_div4 to div2    37.6    56.5    50
==================  ======  ======  ======

The misses are at the band 0 symbol-buffer macros on the north row, whose
clock pins and prefetch registers arrive about 55 ps after the div4 reader
registers beside them (387 against 331 ps). The macro clock buffers are fed
two levels above the nearest register leaf, a choice that is not balanced
against the div4 tree, and the extra hold buffers of full2 moved the
leaves. A placement of the macro clock buffers from measured arrivals is the
fix that follows. It has not been made.

2.3 full3: signal routing on M2 to M7
-------------------------------------

With signal routing on M2 to M7 the whole run passed every judged check,
DRC included, and ended SIGNOFF PASS. The own checks met every target at SS
and FF, with the worst crossing mismatch at 44.8 ps (SS). The run record is
runs/signoff_full3.rst, and runs/signoff.csv holds its figures.

2.4 make signoff on a clean clone
---------------------------------

``make signoff THREADS=8`` on a fresh clone of commit ``8a84ded``, with an
empty HOME and no copy of the locked limits beside it (so the lock check was
not applicable), rebuilt the layout from the RTL, ran the whole sign-off and
the own checks in 29 minutes 45 seconds. The run ended SIGNOFF PASS with 28
checks passed, the record check held its figures to runs/signoff.csv, and
the clock report, SLVT share, utilization, scan shift and both reset
simulations passed, with the same figures as run full3.

2.5 full4: macro clock branches from measured arrivals
------------------------------------------------------

The outline was frozen at the values of the first synthesis, and the macro
clock groups were given branches whose feed and buffer are chosen from
arrivals measured at SS and FF, with a check on estimated wires that stops
the build before routing at 45 ps. The worst crossing fell from 44.8 to
22.3 ps at SS and from 33.4 to 10.8 ps at FF, and the clk_div2 skew from
68.1 to 23.2 ps. A second placement, denser, gave 16.7 ps where the old
branches gave 45.8 ps (runs/clock_balance.rst). The whole run ended SIGNOFF
PASS with the die-area goal met, but hold kept only +3.9 ps, at the
symbol-buffer write data, whose macros now arrive 31 ps after the IFFT
registers that write them.

2.6 full5: hold margin
----------------------

The hold margin of the clock tree stage was raised from 15 to 18 ps, which
added 669 hold buffers (3,205 in all) and left +7.9 ps at FF in shift mode
and +13.5 ps in the functional mode. A margin of 22 ps kept +16.1 ps in the
flow's own timing but doubled the hold buffers, and was not taken. The whole
run ended SIGNOFF PASS, and every crossing stays within 21.2 ps at SS and
10.5 ps at FF. The run record is runs/signoff_full5.rst, the routed path
record runs/paths_full5.rst, and runs/signoff.csv holds its figures.

2.7 rel1.0: release 1.0 on a clean clone
----------------------------------------

``make release`` on a fresh clone of commit ``1234884`` rebuilt the layout
of run full5 exactly, ran the whole sign-off with its release bars and the
own checks, and ended SIGNOFF PASS with nothing open. A first release run on
commit ``ce327f5`` had passed too, but its hand-off step relied on a folder
left on the machine by an earlier build. The record is runs/release_1.0.rst.

3. RTL Freeze
=============

The RTL of release 1.0 was frozen at commit ``93469dc``, and the runs
full1 to full5 and the release run rel1.0 were all made on that RTL. Each
later RTL change has a reason from a report, a review or a failing test,
given in its release notes. The last commit that changed rtl/ is
``f932e7c`` (release 1.8).
