.. ============================================================================
.. release_1.9.rst : the release run of release 1.9
.. ============================================================================

===================================
Release 1.9: Release Run
===================================

1. Release
==========

Release 1.9 mends the packer's close rule of release 1.8 and is laid out
anew as run n2 (Marietta-DMX Releases, section 1; Release 1.9 Layout Runs).

2. rel1.9: make release on a clean clone
========================================

The release commit ``7ed4e59`` was cloned beside the locked limits, with an
empty HOME and an empty build folder, and ``make -j4 release THREADS=8``
ran in 54.2 minutes with exit 0. It built the layout from the RTL to GDS,
byte for byte the final DEF of run n2 (SHA-256 ``0d9aa4cd96e8``), timed it
at SS, TT and FF in both modes at both grades, wrote the hand-off views of
both grades, ran the whole sign-off of each grade with the release bars,
and then every own check at both grades, the macro gate check, the shift
data pin check on a damaged port list, the final timing on three damaged
constraint sets, the model checks of the views, the abstract check and its
fault run, the frame comparison and the final timing against the release's
sign-off reports. The lines below are from the log.

.. code-block:: text

   eco: clock root clkbuf_0_clk_core from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   eco: branch macro_clock_buffer_9, ... error 19.3 to 8.8 ps
   1250_SS     func setup        10.8 ps                                     (final timing)
   1250_FF     func hold          9.6 ps
   PASS  goals        5 of 5 items passed, 0 s                          (1.0625 GHz)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=9903 ... power_mw=85.851 period_ns=0.94118 setup_slack_ns=0.15193 hold_slack_ns=0.009602 ...
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        5 of 5 items passed, 0 s                          (1.25 GHz)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=9903 ... power_mw=100.66 period_ns=0.8 setup_slack_ns=0.010758 hold_slack_ns=0.009602 ...
   SIGNOFF PASS marietta_dmx_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clk_core         569     282.0     305.4     299.0      23.4       350  pass
   clk_div4 -> clk_div2         501      1272      38.7        50  pass
   vt_share: pass, SLVT 4.4% of cells, limit 35%
   scan: PASS, 2052 bits compared
   PASS macro gates: 5 runs
   final-timing-fault: every case failed, as it must
   handoff_check: func1250_tt: 151 ports, 0 misses                   (8 cases, 0 misses each)
   lef-compare: PASS, size 243.81 BY 155.52 against 269.784 BY 170.64, 153 pins with equal kinds, layers and sides, and the same order along each side
   frame-compare: PASS, die, 2159 rows, 22 macros and 78135 lines of power grid equal
   timing_correlation: final timing: 217 groups, largest difference 0.00 ps, 0 misses     (each grade)

3. Figures
==========

The release run's sign-off figures equal those of the whole runs
sig1250n2 and sig1062n2 of the same DEF, which runs/signoff.csv holds
(record 19 of 19 at each grade). The table gives them at 1.25 GHz beside
those of release 1.8 (rel1.8).

==========================================  ============  ============
Figure (1.25 GHz unless named)              rel1.9        rel1.8
==========================================  ============  ============
Setup slack, both modes, SS/TT/FF           +10.8 ps      +8.0 ps
Setup slack at 1.0625 GHz                   +151.9 ps     +149.1 ps
Hold slack, both modes, SS/TT/FF            +9.6 ps       +7.4 ps
Core insertion delay, latest at SS          305.4 ps      341.5 ps
Crossing mismatch, SS / FF                  38.7 / 25.5   31.7 / 21.0
                                            ps            ps
Flow against sign-off, largest difference   0.00 ps       0.00 ps
Power (1.25 / 1.0625 GHz)                   100.7 / 85.9  101.3 / 86.4
                                            mW            mW
Cell area                                   9,903.0 um2   9,957.1 um2
Hand-off model checks, misses               0 of 8 cases  0 of 8 cases
==========================================  ============  ============

4. Not Run
==========

The release run does not run CI's own targets (the front end unit
testbench and the rules testbench with their fault runs, the fault runs of
the floorplan and utilization checks, the chain and spare fault runs, the
host crossing and drive offset runs). CI (``.ci/run``) ran them on a
clean clone of commit ``7ed4e59``, alone on the machine, and passed in 11.9 minutes. The
release 1.8 layout was not rebuilt by this run.
