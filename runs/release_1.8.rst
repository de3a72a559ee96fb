.. ============================================================================
.. release_1.8.rst : the release run of release 1.8
.. ============================================================================

===================================
Release 1.8: Release Run
===================================

1. Release
==========

Release 1.8 mends five defects of the release 1.7 RTL and is laid out anew
as run m3 (Marietta-DMX Releases, section 2; Release 1.8 Layout Runs).

2. rel1.8: make release on a clean clone
========================================

Commit ``e9ee57e``, which holds the release commit ``709d5d2`` and its
records, was cloned beside the locked limits, with an empty HOME and an
empty build folder, and ``make -j4 release THREADS=8`` ran in 53.7 minutes
with exit 0. It built the layout from the RTL to GDS, byte for byte the
final DEF of run m3 (SHA-256 ``b8e77539bbf5``), timed it at SS, TT and FF
in both modes at both grades, wrote the hand-off views of both grades, ran
the whole sign-off of each grade with the release bars, and then every own
check at both grades, the macro gate check, the shift data pin check on a
damaged port list, the final timing on three damaged constraint sets, the
model checks of the views, the abstract check and its fault run, the frame
comparison and the final timing against the release's sign-off reports.

A first release run, on a clean clone of ``724763b``, had rebuilt the same
DEF in the same way and passed the whole sign-off of both grades with the
release bars, but stopped in its own checks, because ``make
final-timing-fault`` found the converter inputs 3 ps late still above the
4 ps aim: the case had been sized for the 6.6 ps of setup of release 1.7,
and m3 keeps 8.0 ps. Commit ``709d5d2`` makes that case 6 ps late, and
``make release-checks`` in that clone at ``709d5d2`` passed in 8.8
minutes before the run above. The lines below are from the logs.

.. code-block:: text

   1250_SS     func setup         8.0 ps                                     (final timing)
   1250_SS     func hold          7.4 ps
   eco: clock root clkbuf_0_clk_core from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   eco: branch macro_clock_buffer_7, ... error 15.3 to 1.2 ps
   PASS  slack        45 of 45 items passed, 171 s                  (1.0625 GHz)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9957.1 ... power_mw=86.423 period_ns=0.94118 setup_slack_ns=0.14913 hold_slack_ns=0.007437 ...
   PASS  slack        45 of 45 items passed, 188 s                  (1.25 GHz)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9957.1 ... power_mw=101.33 period_ns=0.8 setup_slack_ns=0.007951 hold_slack_ns=0.007437 ...
   final-timing-fault: converter inputs late_3ps passed                (first run, 724763b)
   clk_core         575     318.8     341.5     337.4      22.8       350  pass     (run on e9ee57e)
   slow     clk_div4 -> clk_div2         501      31.7     40  pass
   fast     clk_div4 -> clk_div2         501      21.0     40  pass
   vt_share: pass, SLVT 3.6% of cells, limit 35%
   scan: PASS, 2052 bits compared
   PASS macro gates: 5 runs
   final-timing-fault: every case failed, as it must
   handoff_check: func1250_tt: 151 ports, 0 misses                   (8 cases, 0 misses each)
   lef-compare: PASS, size 243.81 BY 155.52 against 269.784 BY 170.64, 153 pins with equal kinds, layers and sides, and the same order along each side
   frame-compare: PASS, die, 2159 rows, 22 macros and 78135 lines of power grid equal
   timing_correlation: final timing: 216 groups, largest difference 0.00 ps, 0 misses     (each grade)

3. Figures
==========

The release run's sign-off figures equal those of the whole runs
sig1250m3 and sig1062m3 of the same DEF, which runs/signoff.csv holds
(record 19 of 19 at each grade). The table gives them at 1.25 GHz beside
those of release 1.7 (rel1.7).

==========================================  ============  ============
Figure (1.25 GHz unless named)              rel1.8        rel1.7
==========================================  ============  ============
Setup slack, both modes, SS/TT/FF           +8.0 ps       +6.6 ps
Setup slack at 1.0625 GHz                   +149.1 ps     +147.8 ps
Hold slack, both modes, SS/TT/FF            +7.4 ps       +5.6 ps
Core insertion delay, latest at SS          341.5 ps      318.5 ps
Crossing mismatch, SS / FF                  31.7 / 21.0   38.8 / 26.0
                                            ps            ps
Flow against sign-off, largest difference   0.00 ps       0.00 ps
Power (1.25 / 1.0625 GHz)                   101.3 / 86.4  100.8 / 86.0
                                            mW            mW
Cell area                                   9,957.1 um2   9,880.5 um2
Hand-off model checks, misses               0 of 8 cases  0 of 8 cases
==========================================  ============  ============

4. Not Run
==========

The release run does not run CI's own targets (the front end unit
testbench and the rules testbench with their fault runs, the fault runs of
the floorplan and utilization checks, the chain and spare fault runs, the
host crossing and drive offset runs). CI (``.ci/run``) ran them on a
clean clone of commit ``709d5d2``, alone on the machine, and passed in 11.1
minutes. The release 1.7 layout was not rebuilt by this run.
