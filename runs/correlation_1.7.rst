================================================
Release 1.7 Timing Correlation
================================================

1. Comparison
=============

This record compares the flow's own timing of a layout with sign-off's
timing reports of the same layout, group by group. A group is one check
(setup or hold, at one corner, in one mode) over the endpoints whose worst
path starts or ends at one port interface, starts or ends at a macro, or is
launched and captured by one clock or clock pair. Latch, output, recovery
and removal checks carry their kind in the group's name. Sign-off's figure
of a group is the worst of sign-off's own endpoint slacks (the slack rows of
``timing/MODE/CORNER/sta.tsv`` in the sign-off run's folder) over the
endpoints that the flow's session puts in that group, and the flow's figure
is its own worst over the same group. scripts/timing_correlation.py makes
the tables from the endpoint tables that each session writes, and fails when
a group differs by more than 1 ps or when a sign-off endpoint is not timed.

The sessions compared are these.

* Finish session. The finish stage of release 1.6 timed the layout in one
  router session holding both modes at SS and FF as scenes, on the router's
  own extraction, with the 1.25 GHz constraints read after the SPEF. It
  reported setup at SS and hold at FF. Its view here is the same session
  (flow/timing_groups.tcl, flow view) with both checks read at both
  corners, and at 1.0625 GHz with that grade's constraints.
* Path record. The path record of release 1.6 timed one corner a session
  in the timer, on the router's SPEF of the final layout. It did not finish
  at SS on run e1 (section 3.5). Its view here is a one-corner session on
  the same netlist, SPEF and constraints (flow/timing_groups.tcl, corner
  view), at SS, TT and FF, run in OpenROAD with the LEFs read. The timer
  without them adds the difference of section 3.3.
* Final timing. From release 1.7 the finish stage extracts the final DEF as
  sign-off does and times each mode of each grade at SS, TT and FF in a
  session of its own (section 4).

2. Before: release 1.6
======================

The layout is run e1 (final DEF ``c44a9ba7b504``), rebuilt byte for byte
from commit ``2259576``. Sign-off's reports are those of the slack checks of
runs slk1250e1 and slk1062e1, which read the same DEF and gave the figures
of the whole runs sig1250e1 and sig1062e1 (setup +11.2 and +152.4 ps, hold
+1.6 ps). The full tables are in runs/correlation_1.7/before_1250.txt and
before_1062.txt. The largest differences by cause are given below at
1.25 GHz. A positive difference means the flow read more slack than
sign-off.

============================================  ==========  ==========  ======================
Group at 1.25 GHz                             Finish      Path        Cause
                                              session     record
============================================  ==========  ==========  ======================
func SS hold, converter inputs                +5.1        +4.5        extraction
func SS setup, converter inputs               -4.5        -3.4        extraction
func SS setup, clk_div2                       -13.6       -12.9       extraction
func SS setup, clk_div4                       -30.5       -19.1       extraction, scenes
func SS setup, macro inputs, clk_div4         -17.7       -17.7       extraction
func SS setup, latch setup, clk_div2          -34.2       -2.9        scenes
func SS setup, output setup, host outputs     -29.6       -11.9       scenes, extraction
shift SS setup, output setup, host outputs    -67.7       -16.6       scenes, extraction
shift TT, port groups                         not timed   (1.8)       macros in the mean
every group at TT                             not timed   timed       no TT scene
============================================  ==========  ==========  ======================

The figure in parentheses is that of a timer session without the LEFs
(section 3.3), which the tables do not hold. Of 217 groups at 1.25 GHz, the finish session timed 145 and differed by more
than 1 ps in 122 of them, by 67.7 ps at most. The one-corner sessions timed
all 217 and differed by more than 1 ps in 160, by 19.1 ps at most. The
counts are the same at 1.0625 GHz.

3. Causes
=========

3.1 Extraction
--------------

The router's own extraction, which the ECO and finish stages ran, read
60.73 pF of net capacitance where sign-off reads 55.08 pF over the same
68,028 nets, 10.3% more, and from 6.5% to 37% more between the first and
the ninth decile of the nets. Its net resistance is 97.2% to 98.7% of
sign-off's over the same deciles (18.53 against 18.88 Mohm), since it models
the vias itself and takes no cut resistance from the database (setting one
changed no byte of its SPEF). Sign-off extracts the DEF in OpenROAD with the
platform's via resistance on each cut layer (17.2 ohms on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, 6.3 on V8). OpenROAD, given the final DEF of e1
and those values, wrote a SPEF that equals sign-off's but for its date line.
Without them it gave half the resistance (9.34 Mohm).

With sign-off's SPEF, the flow's own one-corner sessions reproduce sign-off
at every endpoint of e1 (325,074 endpoint checks of both modes and three
corners at 1.25 GHz, largest difference 0.000 ps, shift mode after the fix
of section 3.3). The extraction therefore accounts for every difference of
the path record's view beyond that of section 3.3.

Fix: the final parasitics, and those of the ECO stage's converter-input
window step, are extracted by flow/extract.tcl in OpenROAD from the DEF with
the platform's via resistance, the step that sign-off runs.

3.2 Scenes of one session
-------------------------

Timed with sign-off's SPEF, the router session with both modes at SS and FF
still differs from sign-off by up to 54.2 ps, in three kinds of groups: the
outputs of every interface (-14 to -54 ps at both corners, setup and hold
alike pessimistic), the latch checks (-5 to -31 ps), and some clock pairs
behind the divider (clk_core to clk_div4 -10.3 ps, clk_div4 -11.4 ps,
clk_div2 to clk_div4 -7.0 ps at SS setup; clk_div2 +4.5 ps at FF setup).
The converter inputs differ by +0.5 ps (hold) and -1.0 ps (setup) at SS,
since the port budgets' reference register is chosen once over both
corners. Reading the SPEF again after the constraints changed no figure.

Fix: the final timing runs each mode and corner in a session of its own,
as sign-off does. The repair sessions of the clock tree, route and ECO
stages keep their scenes, and their differences are carried as margins
(section 6).

3.3 Macros in the mean clock arrival
------------------------------------

The port budgets count from the register nearest the mean clock arrival.
The helper that the constraints source leaves the macros out of that mean
only in a session that knows them as blocks from their LEF. The timer
sessions of the path record read no LEF, so in shift mode, where the scan
clock reaches the macros, they chose another reference register and moved
every port group by up to 1.8 ps at TT (0.1 ps at SS and FF). Fix: the
final timing and the path record run in OpenROAD and read the LEFs.

3.4 Corners
-----------

The flow timed no TT corner. Sign-off times every mode at SS, TT and FF,
and the converter inputs keep their least hold at TT on both layouts
(+1.8 ps on e1). Fix: the final timing, the path record and the window step
time TT as well.

3.5 The path record at SS
-------------------------

On e1 the path record's timer search never ended at SS. The search that
stalled is the Payload FIFO class (``fifo_write``, clk_core to clk_div4),
and within it the paths from one register, ``u_front_end.u_fifo.
published_pointer[5]``. A search ``-from`` that register, or its clock pin,
had not ended after 280 s even for 5 paths, while the same query took
0.12 s at TT and FF and each of the other seven pointer registers took
about 0.1 s at SS. The timer's trace showed its first pass reseeding every
input port and searching the design again without end, with memory flat at
1.1 GB. The symbol-buffer class named in the release 1.6 records took
0.15 s. Fix: a class's start registers and macros are given to the search
as ``-through`` their output pins, which selects the same paths, since a
path through a register's or macro's output starts at its own clock pin.
Where both forms ended, they gave identical rows at FF hold and TT setup.
Each record session now runs under a time limit and fails on it.

The window step's sessions met the same kind of stall: a search from a
converter input port as the first query of a session had not ended after
ten minutes, and took 0.18 s once a full timing update had been made.
flow/window_table.tcl makes that update first.

4. Fix in the flow
==================

The finish stage keeps the fill, the metal checks and the final views. Its
SPEF is made by flow/extract.tcl, and flow/timing_groups.tcl then times the
functional mode of each grade and the shift mode at SS, TT and FF, nine
sessions of two threads, five side by side, in OpenROAD with the LEFs read.
Each session also writes the slew, capacitance and fanout violators. The
stage fails on a negative slack in any group and on less than 4 ps of setup
or hold at the converter inputs. ``make final-timing-fault`` shows both on
run cw1: with the converter inputs 10 ps later than their budget the session
fails on -3.4 ps of setup, with them 3 ps later on 3.6 ps (under the aim),
and with them 10 ps earlier on -1.5 ps of hold. The cases are sized for the
slacks of cw1, and a case that fails for another reason fails the target.
CI builds the layout without this timing (``make layout``), to stay within
its time, so the gate and its fault run are part of ``make finish``,
``make signoff`` and ``make release``.

5. After: release 1.7
=====================

The layout is run cw1 (final DEF ``ceedebc6ff84``). The full tables are in
runs/correlation_1.7/after_1250.txt and after_1062.txt, against the sign-off
slack runs slk1250cw1 and slk1062cw1, which ran the slack check alone on the
same DEF (setup +6.6 and +147.8 ps, hold +5.6 ps).

===================================  ===========  ===========
Figure                               1.25 GHz     1.0625 GHz
===================================  ===========  ===========
groups of the final timing           217          217
endpoint checks compared             325,074      325,074
largest difference, final timing     0.00 ps      0.00 ps
groups of the path record            256          256
largest difference, path record      0.00 ps      0.00 ps
sign-off endpoints not timed         0            0
===================================  ===========  ===========

The path record (runs/paths_cw1_1250.rst and runs/paths_cw1_1062.rst) reads
setup and hold at SS, TT and FF and groups its endpoints by its own rule,
with the IFFT stages apart and without the recovery and removal checks,
which it leaves out by design (runs/correlation_1.7/path_record_1250.txt and
_1062.txt).

Against release 1.6 in sign-off, every group but the converter inputs kept
its slack within 0.6 ps at both grades. The largest move is the hold of
``clk_core`` to ``clk_div2`` (``u_clock_gen.div2_first``), 0.6 ps less at SS
and 0.5 ps less at TT and FF
(runs/correlation_1.7/release16_against_cw1_1250.txt and _1062.txt).

6. Margins of the repair stages
===============================

The clock tree, route and ECO repair sessions still time with the router's
estimates or extraction and with both corners as scenes of one session, the
finish session's view of section 2, so their figures are not the flow's
figures of record. In that view on e1, hold at FF reads at most 3.7 ps high
(converter inputs) and 3.4 ps high elsewhere (macro inputs at clk_div4,
23.6 ps of slack, and clk_core to clk_div2). The hold repair aims at 16 ps
(clock tree), 14 ps (route) and 5 ps (ECO) above the hold check, which
covers it. At SS hold reads up to 7.2 ps high on the clk_core to clk_div2
pair, whose slack is 164 ps, and the least hold at SS outside the converter
inputs is 41.8 ps. No repair session times TT, where the least hold outside
the converter inputs is 25.5 ps on cw1. Setup reads up to 5.4 ps high at SS
and 7.2 ps at FF, both on the test inputs (324.7 and 441.0 ps of slack).
The error of the estimated wires of the clock tree and route stages was not
measured. Every group concerned keeps more slack than these differences,
the converter inputs are set by the window step on sign-off's timing, and
the final timing fails on any negative slack.

7. Review and Not Run
=====================

The record and the window plan were reviewed before the final layout was
chosen (Marietta-DMX Design Review, section 9). The repair stages were not
rerun on sign-off's extraction, and the error of their estimated wires was
not measured. The causes of sections 3.2 and 3.5 were read from the tables
and the timer's trace, and not rerun in the review. The release 1.5 layout
was not compared.
