.. ============================================================================
.. release_1.5.rst : the release run of release 1.5
.. ============================================================================

===================================
Release 1.5: Release Run
===================================

1. Release
==========

Release 1.5 is commit ``7b23ace`` (local tag ``v1.5``). It adds a 1.25 GHz
speed grade to the block of release 1.4 and signs off one layout at both
grades, with the RTL, function, testbench, outline, pins and LEF of release
1.4 (Marietta-DMX Releases, section 5). The headroom plan and its built
figures are in runs/headroom_1.5.rst, the layouts that decided the flow in
runs/layout_1.5.rst, and the path records of the final layout at each grade
in runs/paths_b12_1250.rst and runs/paths_b12_1062.rst.

2. rel1.5: make release on a clean clone
========================================

Commit ``7b23ace`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in
64.4 minutes with exit 0. It built the layout from the
RTL to GDS, byte for byte the final DEF of build b12 (SHA-256
``d5fed525c8e4``), wrote the hand-off views of both grades, ran the whole
sign-off of each grade with the release bars, and then every own check at
both grades, the macro gate check, the shift data pin check on a damaged
port list, the model checks of the views and the LEF and frame comparisons.
The lines below are from its log. The clock report of that commit lists
the IFFT line macro pins' slew; from commit ``5b64e05`` on it holds them to
60 ps as well, which the 41.2 ps of this layout meets.

.. code-block:: text

   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9925.5 ... power_mw=86.295 period_ns=0.94118 setup_slack_ns=0.14234 hold_slack_ns=0.010218 ...
   PASS  slack        45 of 45 items passed, 343 s                  (1.25 GHz)
   PASS  clocks       19 of 19 items passed, 799 s
   PASS  power        4 of 4 items passed, 1041 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 104 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9925.5 ... power_mw=101.18 period_ns=0.8 setup_slack_ns=0.001162 hold_slack_ns=0.010218 ...
   clk_core         569     299.3     325.3     318.8      26.0       350  pass   (SS)
   clock slew: worst 37.9 ps of 12818 register clock pins, limit 60 ps, pass
   clock slew: worst 41.6 ps of 20 gated macro clock pins, limit 60 ps, pass
   clock slew: worst 41.2 ps of 6 other macro clock pins, limit 60 ps, listed
   slow     clk_div4 -> clk_div2         501      35.7     40  pass        (each grade)
   fast     clk_div4 -> clk_div2         501      30.0     40  pass
   crossing_limit: every crossing within 40 ps
   vt_share: pass, SLVT 4.1% of cells, limit 35%
   utilization 53.2%, target 52% within 2 points
   scan: PASS, 2050 bits compared
   reset: PASS, 494 samples known                              (synthesized and final)
   PASS workload       0.941176 ns     6.5 s  FIGURE samples_per_cycle 2.0000   (synthesized)
   PASS workload            0.8 ns     6.3 s  FIGURE samples_per_cycle 2.0000
   PASS workload       0.941176 ns    11.6 s  FIGURE samples_per_cycle 2.0000   (final)
   PASS workload            0.8 ns    16.4 s  FIGURE samples_per_cycle 2.0000
   shift_data_pins: every endpoint of 7 ports is a scan flop data pin held by scan_en
   shift-data-pins-fault: the check failed, as it must
   PASS macro gates (workload): 20 gated pins, every edge with its access and every access with its edge
   handoff_check: func_ss ... func1250_ff, shift_ss, shift_ff: 151 ports, 0 misses   (8 cases)
   lef-compare: PASS, size 269.784 BY 170.64, 153 pins and 176 shapes equal
   frame-compare: PASS, die, 2327 rows, 22 macros and 94316 lines of power grid equal

3. Runs before the release
==========================

The whole sign-off of build b12 at 1.25 GHz (run sig1250) ended SIGNOFF
PASS with 29 checks and recorded the grade's figures. The whole sign-off at
1.0625 GHz ran on build b13 (run sig1062), a rebuild with the shift
constraints' false path cut to hold alone, whose final DEF equals b12's. It
passed every check but ``constrained``, which refuses a port timed for setup
with its hold cut, so the constraints went back to the full false path and
the timing checks were rerun on that layout as sig1062c (constrained,
exceptions, sdc, slack, corners and parasitics pass). The hand-off views of
b13 with the final constraints met every port check in all eight cases.

4. CI
=====

``.ci/run`` on a clean clone of commit ``5b64e05``, with an empty HOME, ran
``make ci THREADS=8`` in 22.5 minutes with exit 0, at the lowest priority
beside the release run of section 2. It checked the grade files, ran
sign-off's function checks at both grades, the flow through global
placement with the floorplan and early checks of both grades, the
equivalence proof, the chain and macro gate checks with their fault runs,
and the finished layout with the spare and shift data pin checks.
