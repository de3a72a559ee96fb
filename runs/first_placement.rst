.. ============================================================================
.. first_placement.rst : first placement of the complete RTL
.. ============================================================================

======================
First Placement
======================

1. Result
=========

The complete RTL was taken through synthesis, floorplan, scan swap, global
placement, scan stitch, a second global placement and legalization by
``make ci-flow``. Timing is at SS with the 5% derates, the 10% macro
derates and the setup uncertainty of the constraints, on wires estimated
from the placement and with ideal clocks. The results are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Stage reached                       global placement, legalized
Core                                265.46 x 166.32 um
Utilization (cells, taps, macros)   52.4%
Scan flops                          12,509 in 8 chains
Worst setup slack, clk_core         +168.8 ps (bar -47 ps)
Worst setup slack, clk_div2         +29.6 ps (bar -94 ps)
Worst setup slack, clk_div4         +354.5 ps (bar -188 ps)
Worst setup slack, hclk             +1245.9 ps (bar -200 ps)
Paths under set_max_delay           +505.2 ps
Recovery checks                     +798.7 ps
TNS                                 0
Hold                                not analysed
Global route overflow               none (trial)
Electrical violations               none (slew, capacitance, fanout)
Router DRC                          not run
Early sign-off                      lock, placement, constrained, exceptions
                                    and sdc pass, with the port entry of
                                    section 3
Equivalence with the RTL            equivalent, scan_en and test_mode low
==================================  ==========================================

The global route was a trial outside the flow, on the placed database with
the routing layers of the flow and a layer adjustment of 0.25. It took 2 s
and left no gcell edge over capacity. Its timing on global-route parasitics
differed from the placement estimate by less than 6 ps per clock (clk_div2
+32.8 ps, clk_core +169.4 ps).

2. Worst Paths
==============

The worst path of each clock is given below. None needs an RTL change at
this stage, but the div2 path has the least margin for the clock tree.

==========  ==============================================  ==============================================  ========
Clock       Start                                           End                                             Slack
==========  ==============================================  ==============================================  ========
clk_core    u_back_end.u_egress.dac_sample0[4]              output dac_sample0[4]                           +168.8
clk_div2    u_ifft.g_stage[8].u_stage.active_pipe           u_ifft.u_stage9.g_w8.u_rotator.sample_out[16]   +29.6
clk_div4    u_reset_control.reset_div4                      u_front_end.u_unpacker.bit_count[3]             +354.5
hclk        input ahb_haddr[12]                             u_ahb_regs.cross_operation[0]                   +1245.9
==========  ==============================================  ==============================================  ========

The div2 path leaves the bypass control of IFFT stage 8 and runs through
about 40 full adders of the butterfly and the W8 rotator of stage 9 in one
div2 cycle. The same shape at stages 5 to 6 and 2 to 3 is next in line, and
a build at the full period left it 28 ps short (see the synthesis record).
If the clock tree costs these paths more than 30 ps, a register between
the butterfly and the W8 rotator is the RTL fix.

3. Causes and Fixes
===================

Three faults were found and mended while the flow was brought up on the
growing RTL.

Cells over macros and halos. Global placement stops at 10% overflow and
does not read instance halos, so after the second placement the floorplan
check found cell centres inside the 2 um halo of a macro. The halos became
hard placement blockages as well, and the stage now ends with a legal
placement.

=============================================  ==========  ==========
Check                                          Before      After
=============================================  ==========  ==========
Cell centres inside a macro halo               552         0
=============================================  ==========  ==========

A deep scan enable tree. The timing repair of the first placement buffered
``scan_en`` by fanout alone. The stitch now takes that tree down and builds
one by location.

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
Buffers and inverters on scan_en               689         546
Levels                                         12          2
Largest fanout                                 46          24
=============================================  ==========  ==========

In one earlier run the repair of the second placement removed some leaf
buffers and hung their loads on the level above, which left a fanout of 40.

Port entries of the early sign-off. The first early run failed its sdc
check on ports that no port entry of the sign-off configuration covers
(driver, load and delays of the test, reset and host reset ports, and all
ports in shift mode), and on input delays of 0 ps. The constraints now give
every test and reset port a maximum delay above zero. With a catch-all port
entry (``name = "*"``, delays of 0, driver BUFx4_ASAP7_75t_R, load 10 fF)
added to a trial copy of the configuration, all 22 sdc items pass. The
committed configuration still needs that entry.

=============================================  ==========  ==========
Early sign-off, sdc items                      Before      After
=============================================  ==========  ==========
Passed                                         15 of 22    22 of 22
=============================================  ==========  ==========

4. Not Checked
==============

Hold, the clock trees, detailed routing, the power grid under load and the
shift mode timing beyond the early sign-off were not analysed in this run.
The early sign-off ran only on the trial copy of the configuration.
