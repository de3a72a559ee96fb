.. ============================================================================
.. signoff_full3.rst : whole sign-off run full3 and own checks
.. ============================================================================

==============================
Sign-off Run full3
==============================

1. Result
=========

The layout was built by ``make finish gds`` from commit ``186be0e``, with
signal routing on M2 to M7, and a rebuild from the later commit ``0fb0ed9``
gave a byte-identical DEF and netlist. The whole sign-off run on it
(``signoff run signoff/marietta_dmx.toml -j 8 --record``, 20 minutes) ended
as shown below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 380 s
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1213 s
   ...
   SIGNOFF PASS marietta_dmx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are given below. Paths through the macros rest on
their typical-only timing views, and the macro power on the stated 2.5 and
1.5 mW per macro, so slack, power and IR drop are estimates.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, func, SS / TT / FF        +40.0 / +126.9 / +167.1 ps
Hold slack, func, SS / TT / FF         +42.3 / +24.3 / +9.0 ps
Setup slack, shift, SS                 +6,826.9 ps
Hold slack, shift, FF                  +9.0 ps
Clock slew at register pins (TT)       32.6 ps (limit 60 ps)
Port skew                              103.2 ps
Synthesized cells                      52,942 (12,511 registers)
Placed cells, without fill and taps    60,273, 9,713.2 um2
Die, core                              269.78 x 170.64 um, 265.46 x 166.32 um
Utilization (cells, taps, macros)      53.4% after routing
Wire length, router markers            376,763 um, 0
DRC markers judged, stock markers      0, 51,946 in 13 rules
Power, workload window                 108.4 mW (89.4 mW in macros)
Static IR drop                         2.47% (17.3 mV), limit 3%
Line and branch coverage               99.8%, 97.9%
Mutants caught, all and control        28 of 30, 20 of 20
=====================================  ==========================================

The deck ran on 98 of the die's 486 windows, which sign-off draws, so a
marker outside them is not seen. The two surviving mutants are argued as
unreachable in doc/verification.rst.

2. Own Checks
=============

``make checks`` on the same layout gave the results below. Insertion
delays count from the ``clk_core`` port, and mismatch is the spread of
clock arrival between the launch and capture flops of every crossing.

==================================  ===================  ===================  =======  ======
Figure                              SS                   FF                   Limit    Result
==================================  ===================  ===================  =======  ======
Insertion delay, clk_core (latest)  341.4 ps             211.6 ps             350 ps   met
Insertion delay, clk_div2 (latest)  380.8 ps             232.5 ps             420 ps   met
Insertion delay, clk_div4 (latest)  359.2 ps             222.1 ps             420 ps   met
Skew, clk_core, div2, div4          8.5, 68.1, 43.5 ps   8.5, 46.5, 30.5 ps   80 ps    met
Mismatch, worst crossing            44.8 ps              33.4 ps              50 ps    met
SLVT share of cells                 2.9%                                      35%      met
Utilization at first placement      52.4%                                     52%      met
==================================  ===================  ===================  =======  ======

The worst mismatch at SS is from the div4 read enable of band 1's buffer to
its macro (336.1 against 380.8 ps). The scan shift simulation and the
reset simulations are recorded in section 3.

3. Scan and Reset Simulations
=============================

The scan shift simulation and the four-state reset simulations ran on the
same layout's netlists with the results below.

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
Scan shift, final netlist                pass: 8 chains, 12,509 flops, 6,195 bits compared
Reset from X, synthesized netlist        pass: 494 samples of the control outputs known
Reset from X, final netlist              pass: 494 samples of the control outputs known
=======================================  ===============================================
