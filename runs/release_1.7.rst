.. ============================================================================
.. release_1.7.rst : the release run of release 1.7
.. ============================================================================

===================================
Release 1.7: Release Run
===================================

1. Release
==========

Release 1.7 is commit ``cfa4cce`` (local tag ``v1.7``). It keeps the layout
of release 1.6 and changes the converter inputs' cells, the extraction and
timing of the finish stage and the path record (Marietta-DMX Releases,
section 3). The timing correlation and the window are in the Release 1.7
Timing Correlation and the Release 1.7 Converter-Input Window, and the
layouts that decided the flow in the Release 1.7 Layout Runs.

2. rel1.7: make release on a clean clone
========================================

Commit ``cfa4cce`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in 94.8
minutes with exit 0. It built the layout from the RTL to GDS, byte for byte
the final DEF of run cw1 (SHA-256 ``ceedebc6ff84``), timed it at SS, TT and
FF in both modes at both grades, wrote the hand-off views of both grades,
ran the whole sign-off of each grade with the release bars, and then every
own check at both grades, the macro gate check, the shift data pin check
on a damaged port list, the final timing on three damaged constraint sets,
the model checks of the views, the abstract check and its fault run, the
frame comparison and the final timing against the release's sign-off
reports. The lines below are from its log.

.. code-block:: text

   1062_TT     func hold          5.6 ps                                     (final timing)
   1250_SS     func setup         6.6 ps
   eco: window round 1, dac_level[0] through input48,hold6416, ..., least slack 5.6 to 5.6 ps
   PASS  slack        45 of 45 items passed, 875 s                  (1.0625 GHz)
   PASS  ir           2 of 2 items passed, 1136 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9880.5 ... power_mw=85.97 period_ns=0.94118 setup_slack_ns=0.14775 hold_slack_ns=0.005603 ...
   PASS  slack        45 of 45 items passed, 417 s                  (1.25 GHz)
   PASS  clocks       19 of 19 items passed, 971 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  faults       4 of 4 items passed, 152 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9880.5 ... power_mw=100.8 period_ns=0.8 setup_slack_ns=0.006578 hold_slack_ns=0.005603 ...
   clock slew: worst 40.8 ps of 12802 register clock pins, limit 60 ps, pass      (SS)
   slow     clk_div4 -> clk_div2         501      38.8     40  pass              (each grade)
   fast     clk_div4 -> clk_div2         501      26.0     40  pass
   vt_share: pass, SLVT 4.1% of cells, limit 35%
   utilization 64.8%, target 64% within 2 points
   scan: PASS, 2050 bits compared
   PASS workload            0.8 ns    22.2 s  FIGURE samples_per_cycle 2.0000  (final netlist)
   PASS macro gates: 5 runs
   final-timing-fault: every case failed, as it must
   handoff_check: func1250_tt: 151 ports, 0 misses                   (8 cases, 0 misses each)
   lef-compare: PASS, size 243.81 BY 155.52 against 269.784 BY 170.64, 153 pins with equal kinds, layers and sides, and the same order along each side
   frame-compare: PASS, die, 2159 rows, 22 macros and 78135 lines of power grid equal
   timing_correlation: final timing: 217 groups, largest difference 0.00 ps, 0 misses     (each grade)

3. Figures
==========

The release run's sign-off figures equal those of the whole runs
sig1250cw1 and sig1062cw1 of the same DEF, which runs/signoff.csv holds
(record 19 of 19 at each grade). The table gives the release run's figures
at 1.25 GHz beside those of release 1.6 (rel1.6).

==========================================  ============  ============
Figure (1.25 GHz unless named)              rel1.7        rel1.6
==========================================  ============  ============
Setup slack, both modes, SS/TT/FF           +6.6 ps       +11.2 ps
Setup slack at 1.0625 GHz                   +147.8 ps     +152.4 ps
Hold slack, both modes, SS/TT/FF            +5.6 ps       +1.6 ps
Converter inputs, hold at SS / TT / FF      +8.5 / +5.6   +1.6 / +1.8
                                            / +7.7 ps     / +5.5 ps
Flow against sign-off, largest difference   0.00 ps       not compared
Power (1.25 / 1.0625 GHz)                   100.8 / 86.0  100.8 / 86.0
                                            mW            mW
Cell area                                   9,880.5 um2   9,880.2 um2
Hand-off model checks, misses               0 of 8 cases  0 of 8 cases
==========================================  ============  ============

4. Abstract and Frame
=====================

The abstract check holds the pin names, kinds, layers, shape sizes, sides
and order along each side of the hand-off LEF to the 1.1 abstract, on the
1.6 outline. The frame comparison holds the die, rows, macros and power
grid of the final DEF to the 1.6 frame. The hand-off LEF was also compared
with one written by the same hand-off script from the final database of
run e1. Its SIZE and PIN sections are equal, but 334 lines of its OBS
section differ, all near the converter inputs at the east edge (x from 237
to 242 um), because the obstructions follow the routed metal and the
window step routed 29 nets there again. This is listed in the pending list
(``abstract-obstructions``), and the integration datasheet, section 8.5,
tells the top to take the new obstructions.

5. Not Run
==========

The release run does not run CI's own targets (the fault runs of the
floorplan and utilization checks, the chain and spare fault runs, the host
crossing and drive offset runs). CI ran them on commit ``cfa4cce`` in 20.9
minutes, over its 20 minute aim, and, with its lanes rebalanced, on commit
``624c022`` in 19.2 minutes, alone on the machine, both passing. The
release 1.6 layout was not rebuilt by this run.
