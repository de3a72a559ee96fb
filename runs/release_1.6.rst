.. ============================================================================
.. release_1.6.rst : the release run of release 1.6
.. ============================================================================

===================================
Release 1.6: Release Run
===================================

1. Release
==========

Release 1.6 is commit ``2259576`` (local tag ``v1.6``). It places the block
of release 1.5 on an outline sized for 64% at the first placement, a die
of 243.81 by 155.52 um (37,917 um2), and signs off one layout at both
grades, with the RTL, function, testbench, pin names, sides, layers and
order of release 1.5 (Marietta-DMX Releases, section 4). The plan and its
built figures are in the Release 1.6 Area Plan, and the layouts that
decided the flow in the Release 1.6 Layout Runs.

2. rel1.6: make release on a clean clone
========================================

Commit ``2259576`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in 55.7
minutes with exit 0. It built the layout from the RTL to GDS, byte for byte
the final DEF of run e1 (SHA-256 ``c44a9ba7b504``), wrote the hand-off views
of both grades, ran the whole sign-off of each grade with the release bars,
and then every own check at both grades, the macro gate check, the shift
data pin check on a damaged port list, the model checks of the views, the
abstract check and its fault run, and the frame comparison. The lines below
are from its log.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 465 s                  (1.0625 GHz)
   PASS  ir           2 of 2 items passed, 733 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... die_area_um2=37917 ... cell_area_um2=9880.2 ... power_mw=85.97 period_ns=0.94118 setup_slack_ns=0.15239 hold_slack_ns=0.001567 ...
   PASS  slack        45 of 45 items passed, 188 s                  (1.25 GHz)
   PASS  clocks       19 of 19 items passed, 523 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 80 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marietta_dmx_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... die_area_um2=37917 ... cell_area_um2=9880.2 ... power_mw=100.8 period_ns=0.8 setup_slack_ns=0.011218 hold_slack_ns=0.001567 ...
   clock slew: worst 41.7 ps of 12802 register clock pins, limit 60 ps, pass      (SS)
   clock slew: worst 42.1 ps of 20 gated macro clock pins, limit 60 ps, pass
   clock slew: worst 41.1 ps of 6 other macro clock pins, limit 60 ps, pass
   slow     clk_div4 -> clk_div2         501      37.5     40  pass              (each grade)
   fast     clk_div4 -> clk_div2         501      26.1     40  pass
   crossing_limit: every crossing within 40 ps
   vt_share: pass, SLVT 4.1% of cells, limit 35%
   utilization 64.8%, target 64% within 2 points
   scan: PASS, 2050 bits compared
   reset: PASS, 494 samples known                              (synthesized and final)
   PASS workload       0.941176 ns     6.7 s  FIGURE samples_per_cycle 2.0000   (synthesized)
   PASS workload            0.8 ns     6.7 s  FIGURE samples_per_cycle 2.0000
   PASS workload       0.941176 ns    11.2 s  FIGURE samples_per_cycle 2.0000   (final)
   PASS workload            0.8 ns    12.3 s  FIGURE samples_per_cycle 2.0000
   shift-data-pins-fault: the check failed, as it must
   PASS macro gates: 5 runs
   handoff_check: func_ss ... func1250_ff, shift_ss, shift_ff: 151 ports, 0 misses   (8 cases)
   lef-compare: PASS, size 243.81 BY 155.52 against 269.784 BY 170.64, 153 pins with equal kinds, layers and sides, and the same order along each side (west 13, east 25, south 21, north 92)
   faults: PASS                                               (abstract check on damaged LEFs)
   frame-compare: PASS, die, 2159 rows, 22 macros and 78135 lines of power grid equal

3. Runs before the release
==========================

The whole sign-off of run e1 at each grade (runs sig1250e1 and sig1062e1)
ended SIGNOFF PASS with 29 checks and recorded the figures that the release
run's record check compared. Run w1, the layout before the port buffers
moved to their pins, also ended SIGNOFF PASS at 1.25 GHz (run sig1250w1),
and its views missed one port check (Release 1.6 Layout Runs, section 2.5).

4. CI
=====

``.ci/run`` on a clean clone of commit ``2259576``, with an empty HOME and
nothing else running, ran ``make ci THREADS=8`` in 12.9 minutes (773 s)
with exit 0. It ran sign-off's function checks at both grades, the macro
gate check and the host crossing runs with their fault runs in one lane,
the flow through global placement with the floorplan and early checks of
both grades, the equivalence proof and the chain, floorplan and utilization
fault runs in the other, then the finished layout (final DEF
``c44a9ba7b504``) with the spare and shift data pin checks. A first CI run
on commit ``635bd20`` failed after 19.2 minutes in one lane, at the spare
fault run, whose case still named the 901 spare cells of release 1.5.

5. Worst paths by clock
=======================

The project's path record (make path-record) did not finish at SS on the
final layout: its timer session, which takes about a minute on the layout
of release 1.5, was still searching after 40 minutes. A probe on the same
netlist and SPEF found that the search for setup paths at SS from the 16
symbol-buffer macros to clk_div2 does not end within 5 minutes even for 5
paths, and the session without that class did not end either. Its FF
sessions finished in about a minute. The cause was not found, so the path
records of the final layout at SS are missing at both grades. The worst
path of each clock in the functional mode, from the timing reports of the
release run's sign-off, stands in below (slack in ps).

==========  =============  ==========  =============  ==========
Clock       1.25 GHz       1.25 GHz    1.0625 GHz     1.0625 GHz
            setup SS       hold FF     setup SS       hold FF
==========  =============  ==========  =============  ==========
clk_core    +11.2          +5.5        +152.4         +5.5
clk_div2    +39.9          +13.5       +306.9         +13.5
clk_div4    +165.9         +13.9       +261.7         +13.9
hclk        +1,041.5       +15.4       +1,041.5       +15.4
==========  =============  ==========  =============  ==========

The worst setup path of clk_core at both grades ends at the converter
input ``dac_strobe[0]``, and that of clk_div2 at 1.25 GHz at the twiddle
multiplier of IFFT stage 6. The worst hold at SS, +1.6 ps at both grades,
is at ``dac_strobe[1]``.
