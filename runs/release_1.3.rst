.. ============================================================================
.. release_1.3.rst : the release run of release 1.3
.. ============================================================================

===================================
Release 1.3: Release Run
===================================

1. Release
==========

Release 1.3 is commit ``bd7de62`` (local tag ``v1.3``). It is the 1.2 layout
with the payload port hold made in the metal and via layers alone, on five
spare cells (Marietta-DMX Releases, section 7). The ECO builds are recorded
in runs/eco_1.3.rst, and the bench runs of the port hold on 1.2 and 1.3 in
runs/reset_port.rst.

2. rel1.3: make release on a clean clone
========================================

Commit ``bd7de62`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in
62.5 minutes with exit 0. It built release 1.2 from the RTL to
GDS, byte for byte the final DEF of run int1 (SHA-256 ``d0d64ac8b80e``),
applied the ECO to its final database, byte for byte the DEF of run eco2b
(SHA-256 ``b157d1cbec31``), wrote the hand-off views of both, ran the whole
sign-off of both configurations with the release bars, and then every own
check of both layouts, the model checks of both sets of views, the LEF,
frame and GDS comparisons and the spare check of the ECO.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 121 s
   PASS  slack        45 of 45 items passed, 359 s
   PASS  rtl          7 of 7 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1124 s
   PASS  faults       2 of 2 items passed, 73 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  bench        17 of 17 items passed, 190 s
   PASS  frozen       17 of 17 items passed, 246 s
   PASS  slack        45 of 45 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 66 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   clock_report: all targets met at the slow corner          (1.2 and 1.3)
   clock_report: all targets met at the fast corner          (1.2 and 1.3)
   crossing_limit: every crossing within 40 ps               (1.2 and 1.3)
   vt_share: pass, SLVT 1.8% of cells, limit 35%             (1.2 and 1.3)
   scan: PASS, 2051 bits compared                            (1.2 and 1.3)
   reset: PASS, 494 samples known                            (1.2 synthesized and final, 1.3 final)
   PASS workload         12.7 s  FIGURE samples_per_cycle 2.0000
   handoff_check: shift_ff: 151 ports, 0 misses              (each of five cases, 1.2 and 1.3)
   lef-compare: PASS, size 269.784 BY 170.64, 153 pins and 176 shapes equal   (1.2 and 1.3)
   frame-compare: PASS, die, 2327 rows, 22 macros and 94316 lines of power grid equal
   0 failed                                                  (spare check of the ECO's DEF)
   masks that differ: M2 V1 V2 M3 V3 M4
   gds_compare: PASS

The record checks found every figure of runs/signoff.csv, written by runs
int2 and eco2b on the same layouts, within its bound, so their figures
stand for the release. The configuration of 1.3 passed its goals (five
ECO goals and the two locked ones) and its fault. All five model cases of
each set of views passed with no miss, and the pending list is empty.

The own checks of the ECO layout repeat those of 1.2 (insertion 329.6,
345.9 and 339.5 ps, skew at most 27.5 ps, crossings within 19.3 ps at SS
and 14.9 ps at FF, clock slew 38.9 and 24.3 ps at SS and FF), with the new
``clk_div4`` to ``clk_core`` transfer counted among 137 endpoints of its
class.

The continuous integration run of commit ``bd7de62`` (``.ci/run`` on another
clean clone, empty HOME), made while this release run was in its sign-off,
passed in 12.8 minutes: the function checks of 1.2 and the bench on the
patched copy, the flow through global placement with the floorplan check,
the early sign-off, the equivalence proof of the placed netlist, the chain
and spare fault runs, and the 1.2 layout finished with the ECO applied and
its DEF held to the ECO's listing. The same run on commit ``7f5813a``, which
adds this record and the README to the release commit, passed in 12.6
minutes on an otherwise idle machine.

3. An Earlier Release Run
=========================

A first release run, on a clean clone of commit ``c982172``, ended both
sign-off runs with SIGNOFF PASS (30 and 31 checks) and then failed the own
checks. The bench runs of the netlists from X passed (BENCH PASS), but the
simulator then printed a summary of warnings about queues of the testbench
used ahead of their declaration, and the run script, which takes the last
line as the verdict, failed them. Commit ``bd7de62`` moves the declarations
ahead of their use and changes nothing else. The rest of that run's own
checks, run on its build after the fix, passed.

4. What Was Not Run
===================

The views were not timed at a chip top. The start-state runs and the netlist
runs of the new bench runs were not made. The team's equivalence tool gave
no answer on the ECO's final netlist (runs/eco_1.3.rst, section 7), and
sign-off's equiv and rtl checks stand for it.
