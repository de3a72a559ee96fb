.. ============================================================================
.. release_1.4.rst : the release run of release 1.4
.. ============================================================================

===================================
Release 1.4: Release Run
===================================

1. Release
==========

Release 1.4 is commit ``7b4769d`` (local tag ``v1.4``). It is a full
implementation from the RTL of the 1.3 function with a clock gate in front
of 20 macro clock pins and the hold buffers fixed at their causes
(Marietta-DMX Releases, section 6). The layouts that decided the flow are
recorded in runs/layout_1.4.rst, the power plan and its built figures in
runs/power_plan.rst, the hold buffers by class in runs/hold_buffers.rst and
the macro gate check in runs/macro_gates.rst.

2. rel1.4: make release on a clean clone
========================================

Commit ``7b4769d`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in
37.9 minutes with exit 0. It built the layout from the RTL to GDS, byte for
byte the final DEF of build gate5 (SHA-256 ``d0060b5b5de5``), wrote the
hand-off views, ran the whole sign-off with the release bars, and then every
own check, the macro gate check, the model checks of the views and the LEF
and frame comparisons. The lines below are from its log.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  slack        45 of 45 items passed, 402 s
   PASS  clocks       19 of 19 items passed, 786 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 92 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9883.6 ... power_mw=86.018 ... setup_slack_ns=0.054774 hold_slack_ns=0.014792 ...
   clock slew: worst 38.1 ps of 12818 register clock pins, limit 60 ps, pass
   clock slew: worst 41.8 ps of 20 gated macro clock pins, limit 60 ps, pass
   clock slew: worst 77.3 ps of 6 other macro clock pins, limit 60 ps, listed
   clk_div4 -> clk_div2         501      1272      37.3        50  pass   (SS)
   clk_div4 -> clk_div2         501      1272      18.2        50  pass   (FF)
   clock_report: all targets met at the slow corner
   clock_report: all targets met at the fast corner
   crossing_limit: every crossing within 40 ps
   vt_share: pass, SLVT 3.7% of cells, limit 35%
   utilization: pass
   scan: PASS, 2050 bits compared
   reset: PASS, 494 samples known                            (synthesized and final)
   PASS workload          7.5 s  FIGURE samples_per_cycle 2.0000   (synthesized, from X)
   PASS workload         19.1 s  FIGURE samples_per_cycle 2.0000   (final, from X)
   PASS macro gates: 5 runs, see /var/cache/dmx_b_rel14/macro_gates/summary.tsv
   handoff_check: func_ss: 151 ports, 1 misses
   handoff_check: shift_ff: 151 ports, 1 misses
   handoff-check: the miss stands in signoff/pending
   lef-compare: PASS, size 269.784 BY 170.64, 153 pins and 176 shapes equal
   frame-compare: PASS, die, 2327 rows, 22 macros and 94316 lines of power grid equal

The sign-off goals held ``power_mw`` at 86.0 mW against 88.0 and
``cell_area_um2`` at 9,883.6 um2 against 10,100. The record check compared
the run with the figures of run sig5 in runs/signoff.csv, which it
repeated. The two model misses are listed in signoff/pending with their
figures and causes (Integration Notes, section 9). The floorplan check of
the chains and spares is not part of ``make release``. It runs in ``make
ci`` and passed on the placed DEF of build gate5, which the release rebuilt
byte for byte. The mutant draw left the two survivors of earlier releases
and mutant 107, which the macro gate check catches.

``.ci/run`` on a clean clone of the record commit ``deb8505``, with an
empty HOME, passed in 787 s (13.1 minutes): the function checks, the macro
clock gate check and its faults, the flow through global placement with the
floorplan and frame checks and the early sign-off, the equivalence proof of
the placed netlist, the chain faults, the layout finished and the spare
faults (14 of 14).

3. Not Run
==========

The GDS was not compared with that of release 1.3, since every layer
changed with the new layout. The capture cycle of scan test was not
simulated. Sign-off's DRC ran its deck on 98 of the die's 486 windows, as
in earlier releases.
