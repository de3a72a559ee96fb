.. ============================================================================
.. release_1.2.rst : the release run of release 1.2
.. ============================================================================

===================================
Release 1.2: Release Run
===================================

1. Release
==========

Release 1.2 is commit ``aa37a51`` (local tag ``v1.2``). It is the 1.1
function built from the RTL, with the full-ring start, balanced scan chains
with lock-up latches and spare cells, at the outline, pins, rows, macro
places and power grid of release 1.1 (Marietta-DMX Releases, section 8).
The layout runs that led to it are recorded in runs/layout_1.2.rst, and the
bench runs of the start rule in runs/start_rule.rst.

2. rel1.2: make release on a clean clone
========================================

Commit ``aa37a51`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in 31.1
minutes with exit 0. It built the layout from the RTL to GDS, byte for byte
the final DEF of run int1 (SHA-256 ``d0d64ac8b80e``), wrote the hand-off
views, ran the whole sign-off with the release bars, and then every own
check, the model checks of the views and the LEF and frame comparisons.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 201 s
   PASS  slack        45 of 45 items passed, 241 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  rtl          7 of 7 items passed, 1129 s
   PASS  faults       2 of 2 items passed, 66 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clock_report: all targets met at the slow corner
   clock_report: all targets met at the fast corner
   crossing_limit: every crossing within 40 ps
   vt_share: pass, SLVT 1.8% of cells, limit 35%
   scan: PASS, 2051 bits compared
   reset: PASS, 494 samples known
   PASS workload         11.8 s  FIGURE samples_per_cycle 2.0000
   handoff_check: shift_ff: 151 ports, 0 misses
   lef-compare: PASS, size 269.784 BY 170.64, 153 pins and 176 shapes equal
   frame-compare: PASS, die, 2327 rows, 22 macros and 94316 lines of power grid equal

The record check found every figure of runs/signoff.csv, written by run
int2 on the same layout, within its bound, so the figures of int2 stand for
the release. All five model cases of the views passed with no miss, and the
pending list is empty.

The own checks of the layout, in ps at SS unless marked, are given below
against release 1.1.

==========================================  ===============  ===========
Figure                                      1.2 (rel1.2)     1.1
==========================================  ===============  ===========
Insertion, clk_core (latest register)       329.6            346.2
Insertion, clk_div2 and clk_div4            345.9, 339.5     360.7, 355.4
Largest skew within a domain                27.5             25.1
Worst crossing mismatch, SS and FF          19.3, 14.9       19.3, 14.0
Clock slew, SS and FF (own)                 38.9, 24.3       not taken
SLVT share                                  1.8%             3.0%
Scan flops on the eight chains              12,709           12,709
Longest chain                               1,589            2,245
==========================================  ===============  ===========

The continuous integration run of commit ``6ff3a05``, which adds only this
record, the README and the picture to the release commit (``.ci/run`` on
another clean clone, empty HOME), passed in 7.3 minutes: the function
checks with the fourteen bench runs, coverage and mutants, the flow through
global placement with the floorplan check and the frame comparison, the
early sign-off, and the equivalence proof of the placed netlist.

3. What Was Not Run
===================

The views were not timed at a chip top. No run covers a band that is enabled
and never sent a symbol (Marietta-DMX Design Review, S4). The start-state
runs and the netlist runs of the bench were not repeated on the 1.2 RTL
beyond what the release's own checks run (reset and workload from X on the
synthesized and final netlists).
