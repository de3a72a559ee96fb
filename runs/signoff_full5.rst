.. ============================================================================
.. signoff_full5.rst : whole sign-off run full5 and own checks
.. ============================================================================

==============================
Sign-off Run full5
==============================

1. Result
=========

The layout was built by ``make finish gds picture`` from commit ``3d7edda``,
with the frozen outline, the measured macro clock branches and an 18 ps hold
margin at the clock tree stage. The whole sign-off run on it (``signoff run
signoff/marietta_dmx.toml -j 8 --record``, 25 minutes) ended as shown below,
and runs/signoff.csv holds its figures.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 399 s
   PASS  clocks       19 of 19 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  goals        2 of 2 items passed, 0 s
   ...
   SIGNOFF PASS marietta_dmx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are given below. Paths through the macros rest on
their typical-only timing views, and the macro power on the stated 2.5 and
1.5 mW per macro, so slack, power and IR drop are estimates.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, func, SS / TT / FF        +44.7 / +129.3 / +169.3 ps
Hold slack, func, SS / TT / FF         +38.2 / +24.8 / +13.5 ps
Setup slack, shift, SS                 +6,811.7 ps
Hold slack, shift, FF                  +7.9 ps (``dac_level[4]`` port)
Clock slew at register pins (TT)       32.6 ps (limit 60 ps)
Port skew                              106.3 ps (scan_clk, limit 500 ps)
Synthesized cells                      52,942 (12,511 registers)
Placed cells, without fill and taps    61,046, 9,776.2 um2
Die, core                              269.784 x 170.640 um (46,036 um2),
                                       265.464 x 166.320 um
Utilization (cells, taps, macros)      53.5% after routing
Wire length, router markers            375,834 um, 0
DRC markers judged, stock markers      0, 51,652 in 15 rules
Power, workload window                 108.5 mW (89.4 mW in macros)
Static IR drop                         2.47% (17.3 mV), limit 3%
Line and branch coverage               99.8%, 97.9%
Mutants caught, all and control        28 of 30, 20 of 20
=====================================  ==========================================

The die-area goal of the locked limits (at most 46,036 um2) passed. The
worst hold of the functional mode at FF is the symbol-buffer write data
(``u_ifft.ifft_u[18]`` into a band 2 macro, +13.5 ps), which was +3.9 ps on
run full4 with a 15 ps margin. The deck ran on 98 of the die's 486 windows,
which sign-off draws, so a marker outside them is not seen. The two
surviving mutants are argued as unreachable in doc/verification.rst.

2. Own Checks
=============

``make checks`` on the same layout gave the results below in 2 minutes.
Insertion delays count from the ``clk_core`` port, and the mismatch is the
spread of clock arrival between the launch and capture registers of every
crossing, macro pins included.

==================================  ===================  ===================  =======  ======
Figure                              SS                   FF                   Limit    Result
==================================  ===================  ===================  =======  ======
Insertion delay, clk_core (latest)  341.7 ps             209.8 ps             350 ps   met
Insertion delay, clk_div2 (latest)  360.7 ps             208.7 ps             420 ps   met
Insertion delay, clk_div4 (latest)  346.9 ps             206.1 ps             420 ps   met
Skew, clk_core, div2, div4          8.6, 23.1, 17.4 ps   6.4, 17.7, 14.3 ps   80 ps    met
Mismatch, worst crossing            21.2 ps              10.5 ps              40 ps    met
SLVT share of cells                 2.9%                                      35%      met
Utilization at first placement      52.4%                                     52%      met
==================================  ===================  ===================  =======  ======

The project holds the mismatch to 40 ps on the final layout, inside the
specification's 50 ps. The scan shift simulation passed on all eight chains
(12,509 flops, 6,195 bits compared), the reset simulations from X passed on
the synthesized and final netlists (494 samples known each), and the
``workload`` run from X passed on both netlists with every pair exact and
2.0 samples per core cycle. The routed paths of each clock and crossing
class are recorded in runs/paths_full5.rst.
