.. ============================================================================
.. host_phases.rst : host crossing runs at every hclk phase
.. ============================================================================

==========================================
Marietta-DMX Host Crossing Phase Runs
==========================================

1. Checks
=========

At 0.8 ns an ``hclk`` period of the testbench is exactly five core periods,
so every ``hclk`` edge of a bench run at the 1.25 GHz grade falls 0.537 ns
after a ``clk_core`` edge (Marietta-DMX Top-Level Verification, section 1).
The two simulations of this record have top modules of their own in
tests/crossing, which drive the block at its ports and read the crossing
through hierarchical names. The testbench is not changed.

1.1 Payload port after a core reset
-----------------------------------

``reset_bound`` applies 401 core resets with the ``hclk`` side idle and
settled, and counts the ``clk_core`` cycles from E8 to the rise of
``pl_ready`` (specification, section 4.7.2). Before each release it
lengthens one low phase of ``hclk`` once, so that the first ``hclk`` edge
after E8 falls at a chosen offset. The offsets of the first 400 resets step
through one ``hclk`` period in 10 ps steps, starting at 5 ps, so they meet
every core cycle of the div4 period after E8 and every offset within it.
The last reset puts an ``hclk`` edge at E8 itself. Each run also checks
that E8 is the eleventh core edge after the release of ``rst_core_n`` and
that the handshake is at rest before each reset.

A count fails when it exceeds the specification's bound (section 4.7.6),
33 core cycles at 1.0625 GHz and 37 at 1.25 GHz. The bound takes three
receiving edges for every synchronizer, as with a metastable first stage.
In zero delay a two-flop synchronizer takes its input at the second edge,
so the same sum with two edges is also checked. That sum is three ``hclk``
and three div4 periods after E8, rounded down to a div4 edge, and gives 25
core cycles at both grades.

1.2 Host traffic against the payload stream
-------------------------------------------

``host_phases`` plays the case ``traffic`` (bands 0 and 1 at 256 points,
11,088 pairs) at a core period of 0.8 ns with the bench's AHB master,
payload source and converter monitor, and compares every pair. While the
stream flows, the host makes register writes and read-backs, table writes
and read-backs of the free band 3, table reads of the entries in use,
status reads and STATUS reads, in an order drawn by a generator of its own.
Every register write starts a configuration copy. Registers that the case
does not use with the loop off are written with new values, and
THRESHOLD_NOW of bands 2 and 3 must then read back each new
BAND_THRESHOLD. The registers in use are written again with their own
values only. Every read is compared with a model of the registers and the
table, the counters must read the case's values, and the wait states must
stay within the bounds of the interface datasheet, section 4.1.

Every change of ``req`` and ``ack`` is held to the rules below, which
count the receiving edges from the change to its answer. Three edges are
two synchronizer flops and the registered answer. Four are the third edge
of a metastable first stage (specification, section 4.7.4).

======================  ==============  =========
Rule                    Counted edges   Allowed
======================  ==============  =========
req rise to start       div4            3 or 4
ack rise to req fall    ``hclk``        3 or 4
req fall to ack fall    div4            3 or 4
ack fall to next req    ``hclk``        3 or more
======================  ==============  =========

The held operation, address, write data and configuration image must not
change while ``req`` is high, and the read data must not change while
``ack`` is high.

The offsets are collected in 10 ps bins while the stream flows. They are
those of every ``hclk`` edge from the last ``clk_core`` edge, of every
change of ``req`` from the last ``clk_core`` edge and from the last div4
edge, and of the ``hclk`` edge that first samples each change of ``ack``,
from the last ``clk_core`` edge and from the change.

The interface gives ``hclk`` as 250 MHz only, so every period of the runs
lies within 13 ps (0.33%) of 4.0 ns. A period of 4.0 ns plus d moves the
``hclk`` edges by d against ``clk_core`` at every ``hclk`` cycle. The run
``fixed`` has the bench's ``hclk`` and keeps one offset.

1.3 Late first stages
---------------------

With ``+late`` each of the three synchronizers of the crossing (``req`` on
div4, ``ack`` and the core reset on ``hclk``) takes every change of its input
one receiving edge late. The top forces the first stage to its old value
just after the edge that would have taken the change and releases it before
the next edge. This is the three-edge case that the specification's bounds
assume for every synchronizer.

2. Runs
=======

The runs were made on the RTL and testbench of commit ``525cf39``, which the
work tree of this record leaves unchanged, in the four-state simulator on
two threads with seed 1, with ``THREADS=2`` and a scratch build folder.
The make targets and their wall times, on a machine shared with other
work, are listed below.

=====================  =======================================================  ======
Target                 Runs                                                     Time
=====================  =======================================================  ======
``reset-bound``        401 resets at 0.8 and 0.941176 ns, plain and late        1.6 s
``host-phases``        17 runs of ``traffic`` at 0.8 ns                         6.4 s
``reset-bound-fault``  ``reset-bound`` on a clean copy and two damaged copies   5.2 s
``host-phases-fault``  ``host-phases`` on a clean copy and four damaged copies  35.8 s
=====================  =======================================================  ======

The logs, tables and summaries are written to
``$(BUILD)/simulation/reset_bound``, ``host_phases``, ``reset_bound_faults``
and ``host_phases_faults``.

3. Results
==========

3.1 Payload port after a core reset
-----------------------------------

All four runs of ``make reset-bound`` passed. The worst counts and the
offsets of the first ``hclk`` edge after E8 that gave them are listed below.

===========  ============  ========  ===============================  ==========  =====
Grade        First stages  Worst in  First hclk edge after E8 of the  Edge at E8  Bound
                           sweep     worst, resets of 400
===========  ============  ========  ===============================  ==========  =====
1.25 GHz     plain         25        1.605 to 3.995 ns, 240           25          37
1.25 GHz     late          33        0.805 to 3.995 ns, 320           37          37
1.0625 GHz   plain         25        3.295 to 3.995 ns, 71            25          33
1.0625 GHz   late          33        3.065 to 3.995 ns, 94            33          33
===========  ============  ========  ===============================  ==========  =====

Every other reset gave 21 core cycles with plain first stages and 29 with
late ones. In every reset ``req`` rose at the third ``hclk`` edge after E8
and the shadows loaded at the third div4 edge after ``req`` (the fourth of
each with late first stages), and ``pl_ready`` rose one core cycle later.
The count therefore depends only on the div4 edge that first follows
``req``.

With plain first stages the worst count is 25 at both grades, the two-edge
sum exactly, and 12 and 8 core cycles below the bounds. With late first
stages the bound of 33 is reached exactly at 1.0625 GHz. At 1.25 GHz it
gave 33 at every offset of the sweep and 37 only with the ``hclk`` edge at
E8. The sum of section 4.7.6 adds the worst ``hclk`` phase and the worst
div4 phase, and at 0.8 ns they never meet. The worst ``hclk`` phase puts
the first ``hclk`` edge just before E8 + 5 core periods, and ``req`` then
rises just before the div4 edge at E8 + 20, which takes it at once. Only
an ``hclk`` edge at E8 itself, which samples the domain reset before its
release, moves ``req`` onto that div4 edge, where the div4 side samples it
before its rise as well. No count exceeded a bound, so no finding
is listed. The lines below come from the late run at 1.25 GHz.

.. code-block:: text

   count 29: 80 resets, first hclk edge 0.005 to 0.795 ns after E8
   count 33: 320 resets, first hclk edge 0.805 to 3.995 ns after E8
   coincident hclk edge at E8: count 37
   worst 37 core cycles from E8 to pl_ready, bound 37, 25 with two edges per synchronizer
   RESET BOUND PASS

3.2 Host traffic against the payload stream
-------------------------------------------

All 17 runs of ``make host-phases`` passed with 11,088 of 11,088 pairs
exact, every read as expected and no crossing fault. The phase step is the
change of the ``hclk`` offset at each ``hclk`` cycle, and the bins are
those reached while the stream flowed.

============  =======  ======  ======  ======  ======  =========  =========  ========  ======
Run           hclk     Start   Step    First   hclk    req from   req from   ack       Wait
              (ns)     (ns)    (ps)    stages  edges   clk_core   div4       sampled   states
============  =======  ======  ======  ======  ======  =========  =========  ========  ======
fixed         4.0      1.337   0       plain   1       1          4          1         17
plus13        4.013    1.337   +13.0   plain   80      80         189        80        16
minus13       3.987    1.337   -13.0   plain   80      80         144        80        17
plus12        4.0123   2.9     +12.3   plain   80      80         160        80        17
minus12       3.9877   2.9     -12.3   plain   80      68         96         62        15
plus9         4.0091   1.337   +9.1    plain   80      80         156        79        17
minus9        3.9909   1.337   -9.1    plain   80      80         154        80        18
plus7         4.0071   2.9     +7.1    plain   80      80         172        80        17
minus7        3.9929   2.9     -7.1    plain   80      80         159        80        17
plus3         4.0037   1.337   +3.7    plain   80      80         158        80        17
minus3        3.9963   1.337   -3.7    plain   80      80         160        80        17
plus04        4.0004   1.337   +0.4    plain   80      80         122        80        17
minus04       3.9996   2.9     -0.4    plain   80      80         116        80        18
plus13-late   4.013    1.337   +13.0   late    80      79         180        80        23
minus9-late   3.9909   1.337   -9.1    late    80      78         177        79        22
plus5-late    4.0053   2.9     +5.3    late    80      79         131        78        24
minus5-late   3.9947   2.9     -5.3    late    80      79         171        78        23
============  =======  ======  ======  ======  ======  =========  =========  ========  ======

The bins are out of 80 against ``clk_core`` and out of 320 against div4. The
``fixed`` run reached one bin of each set against ``clk_core``, 530 ps, which
is the weakness of the bench runs at 0.8 ns. The 16 walking runs together
reached the bins below.

=================================================================  ==========  ============
Offset                                                             Reached     Needed
=================================================================  ==========  ============
``hclk`` edges from ``clk_core``                                   80 of 80    in every run
changes of ``req`` from ``clk_core``                               80 of 80    yes
``hclk`` edges that sample a change of ``ack``, from ``clk_core``  80 of 80    yes
changes of ``req`` from div4                                       313 of 320  no
``hclk`` edges that sample a change of ``ack``, from the change    386 of 399  no
=================================================================  ==========  ============

The bin with the fewest changes of ``req`` against ``clk_core`` (50 to 60
ps) held 56 of the 6,926 changes, and the same bin held the fewest
sampled changes of ``ack``, 60 of 6,909. While the stream flowed the 17
runs made 541 register writes, 531 copies, 1,111 register reads, 553
table writes, 502 table reads and 1,877 status reads. Over the whole runs,
configuration included, 12,938 requests were checked against the rules.
Every start, ``req`` fall and ``ack`` fall took three receiving edges with
plain first stages and four with late ones, and the next request followed
an ``ack`` fall by 3 to 251 ``hclk`` edges. The longest data
phase was 18 wait states with plain first stages and 24 with late ones,
against 32.

4. Damaged Copies
=================

Each case in tests/cases/crossing is a unified diff against rtl/ that
tests/crossing/faults.py applies without fuzz to a copy in the build
folder, with lines that name the runs that must fail and a text from their
failure lines. A fault target passes only when the clean copy passes and
every damaged copy fails as it expects. Both targets did, with the outcomes
below.

=======================  ==========================================  ================================================
Case                     Change                                      Outcome
=======================  ==========================================  ================================================
shadows_late             core port loads the shadows and opens the   reset-bound fails. Plain first stages give 29
                         port one div4 edge after the copy starts    over 25 in 241 of 401 resets at 1.25 GHz and in
                                                                     72 at 1.0625 GHz. Late ones give 37 over 33 in
                                                                     95 resets at 1.0625 GHz, and 41 over 37 at
                                                                     1.25 GHz only with the ``hclk`` edge at E8
extra_stage              third flop in every level synchronizer      reset-bound fails in all 401 resets of each run
                                                                     (worst 37, 45, 33 and 41). host-phases fails in
                                                                     the four late runs with five receiving edges
                                                                     and passes the plain ones with four
ack_unsynchronized       ``hclk`` side takes ``ack`` without its     host-phases fails in all 17 runs, ``req`` falls
                         synchronizer                                at the first ``hclk`` edge after ``ack``
request_single_stage     core port samples ``req`` with one flop     host-phases fails in all 17 runs, the core port
                                                                     starts at the second div4 edge after ``req``
early_request            ``hclk`` side starts a request before       host-phases fails in all 17 runs, with 13 to 26
                         ``ack`` is seen low                         wrong answers of the scoreboard in each plain
                                                                     run, and the four late runs stopped at the
                                                                     watchdog
=======================  ==========================================  ================================================

The failure of ``shadows_late`` depends on the phase sweep. At 1.25 GHz
with plain first stages only the resets whose first ``hclk`` edge came
1.605 ns or more after E8 failed, and with late first stages the
specification's bound caught it only with the ``hclk`` edge at E8. The
two-edge check is therefore what catches a late load at 1.25 GHz. The
failures of the host-phases cases do not depend on it, since each fails
in the ``fixed`` run at the bench's phase as well. Only the number of
wrong answers of ``early_request`` changes with the phase, from 136 to 720
crossing faults in the plain runs. The lines below come from the damaged
copies.

.. code-block:: text

   RESET BOUND FAIL: reset 160: pl_ready 29 core cycles after E8, 25 with two edges per synchronizer, first hclk edge 1.605 ns after E8
   RESET BOUND FAIL: reset 400: pl_ready 41 core cycles after E8, bound 37, first hclk edge 4.000 ns after E8
   check failed at 203.994 ns: crossing rule ack rise to req fall: 1 receiving edges
   check failed at 184.400 ns: crossing rule req rise to start: 2 receiving edges
   check failed at 26124.360 ns: register 2038 reads 00000000, expected 00000688

The runner was also seen to fail on a missing RTL folder and, with
``CROSSING_RUNS`` naming one run at 4.0 ns that is not the fixed one, on
the coverage of the walking runs (1 of 80 bins).

5. Not Covered
==============

The simulations run in zero delay. A plain first stage takes every change
at the first edge, and a late one at the second, at every offset. Neither
models a stage that settles late only near an edge, so the offsets affect
the counts only through the order of the edges. No core or host reset is
applied during the host traffic, so the ERROR answers and cut requests are
not run there, and the host runs use the core period of 0.8 ns and the case
``traffic`` only. The offsets of ``req`` from the div4 edges and the delays
of ``ack`` sampling were not all reached (section 3.2). The ``hclk``
periods stay within 13 ps of 4.0 ns, since the interface allows no other.
The runs were made in the four-state simulator only, not in Verilator, and
on the RTL only. Sign-off was not run.

In the four-state runs of tests/run_bench.sh and tests/power, the bench
components are compiled ahead of the testbench and have no time unit of
their own. A probe in a scratch run of ``table`` and ``qpsk64`` saw
``ahb_hsel`` and ``pl_valid`` change 0.000 ns after their clock edges
there, against 0.400 and 0.100 ns with a time unit ahead of them. The
tops of this record are listed first in their file lists for that reason.
The bench runs themselves were not changed.
