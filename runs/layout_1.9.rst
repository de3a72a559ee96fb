================================================
Release 1.9 Layout Runs
================================================

1. Runs
=======

Release 1.9 changes one flop of the packer, so its layout is built anew from
synthesis on the outline, macro places, grid and pins of release 1.6. Both
runs below were built at 8 threads from the committed scripts of their time.
The table lists what each run decided.

======  =====================  ================  ==============================================
Run     Built from             Final DEF         Decided
======  =====================  ================  ==============================================
n1      RTL ``660aca4``        (none)            stopped at placement: the second placement's
                                                 timing-driven repair had removed the port
                                                 buffer of ``dac_level[0]`` and tied the input
                                                 to its register, so the port buffer check
                                                 found no buffer (placement fixed,
                                                 ``b91fae3``)
n2      same RTL, ``b91fae3``  ``0d9aa4cd96e8``  whole sign-off passed at both grades
                                                 (sig1250n2, sig1062n2) and every own check;
                                                 the release layout
======  =====================  ================  ==============================================

By sign-off's count, synthesis of the mended RTL gave 55,380 cells where the
release 1.8 RTL gave 54,969 (logic cells, buffers and ties aside: 54,777
against 54,900), with the same 12,734 registers. The change itself is one
gate less in front of one flop, so the difference is synthesis finding
another netlist.

2. Port Buffers at Placement
============================

Each input port drives one buffer, which the placement script puts beside
its pin and whose port net it then keeps from repair. The first global
placement is timing driven and keeps its repair (the placer's log reads
"Timing-driven iteration at 201, virtual: false"), and so does the second.
In n1 that repair took the buffer of ``dac_level[0]`` out, so the check ahead
of the buffer moves stopped the run:

.. code-block:: text

   Error: place.tcl, 100 place: input dac_level[0] drives SDFHx1_ASAP7_75t_R, not a port buffer

Release 1.8 had kept the port nets of the scan inputs from repair at the
scan stitch after the same kind of stop. The placement script now marks the
port net of every buffered input as soon as the buffers are inserted, ahead
of both placements, and one procedure finds the buffer for both uses. The
scan inputs, which the scan stitch creates, keep the marking that the stitch
gives them.

3. Result
=========

The clock figures below are those of the project's clock report at SS on
the SPEF that the finish stage extracts as sign-off does, and the final
timing that of the finish stage at 1.25 GHz. The m3 column is from Release
1.8 Layout Runs.

==========================================  ============  ============
Figure (SS, sign-off's extraction)          m3            n2
==========================================  ============  ============
Core insertion, latest register             341.5 ps      305.4 ps
clk_div2 and clk_div4, latest               361.9 /       328.3 /
                                            358.8 ps      315.5 ps
Skew, worst domain                          32.7 ps       34.2 ps
Crossing clk_div4 to clk_div2, SS / FF      31.7 / 21.0   38.7 / 18.9
                                            ps            ps
Largest other crossing, SS / FF             13.5 / 10.5   20.1 / 25.5
                                            ps            ps
Worst macro branch error, SS and FF         9.2 ps        8.8 ps
Final timing at 1.25 GHz, setup SS          +8.0 ps       +10.8 ps
Final timing, hold SS / TT / FF             +7.4 / +7.6   +13.3 / +11.1
                                            / +12.5 ps    / +9.6 ps
Converter inputs after the window step      7.3 to 8.5    10.8 to 11.2
                                            ps            ps
==========================================  ============  ============

The tree builder balanced the trees of n2 33 to 43 ps earlier than those
of m3. The div4 to div2 crossing at SS, 38.7 ps from
``read_address_q[0]`` of band 2 to its macro 1, is the closest figure to an
aim and stays within the own 40 ps. The worst hold of n2 moved from the
converter inputs to a table macro's write enable at FF (+9.6 ps). The ECO
stage changed 13 of the 14 macro branches (errors of 0.5 to 19.3 ps before,
0.5 to 8.8 ps after) and the two root buffers, and the window step gave
each converter input a least slack of 10.8 to 11.2 ps over its six checks.
The router found no marker and no antenna violation, and every net is
routed.

The final timing's fault cases were sized for m3, whose converter inputs
kept 8.0 ps of setup and 7.4 ps of hold at SS. On n2 the case of inputs 10
ps late kept +0.8 ps, under the aim but not negative, so the cases are now
20 ps late (-9.2 ps), 8 ps late (+2.8 ps, under the aim) and 20 ps early
(-6.7 ps of hold), and each fails as named.

4. Sign-off
===========

The whole sign-off of each grade passed every check on n2 (runs sig1250n2
and sig1062n2, 30 checks each, the record of runs/signoff.csv included),
and the project's own checks passed at both grades: the clock report with
the crossing bound, SLVT share, utilization, scan shift, the reset
simulations and the workload from X on the synthesized and final
netlists, the shift data pins, the final timing's three fault cases, the
hand-off views of both grades (8 cases, no miss), the abstract's size and
pins and the frame against release 1.6, and the final timing against both
sign-off runs (217 groups a grade, largest difference 0.00 ps). The
placed netlist was proved equal to the RTL. The lines below are from the
logs.

.. code-block:: text

   1250_SS     func setup        10.8 ps                                     (final timing)
   1250_FF     func hold          9.6 ps
   eco: clock root clkbuf_0_clk_core from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   eco: branch macro_clock_buffer_9, ... error 19.3 to 8.8 ps
   eco: after, setup 8.3 ps, hold 9.8 ps
   SIGNOFF PASS marietta_dmx_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9903 ... power_mw=100.66 period_ns=0.8 setup_slack_ns=0.010758 hold_slack_ns=0.009602 ...
   SIGNOFF PASS marietta_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=9903 ... power_mw=85.851 period_ns=0.94118 setup_slack_ns=0.15193 hold_slack_ns=0.009602 ...
   clk_core         569     282.0     305.4     299.0      23.4       350  pass
   slow     clk_div4 -> clk_div2         501      38.7     40  pass
   vt_share: pass, SLVT 4.4% of cells, limit 35%
   utilization 64.8%, target 64% within 2 points
   scan: PASS, 2052 bits compared
   final-timing-fault: every case failed, as it must
   timing_correlation: final timing: 217 groups, largest difference 0.00 ps, 0 misses (beyond 1.0 ps, untimed or unknown)

The mutant draw of sign-off left the same survivors as on release 1.8
(mutants 11 and 20 of all modules, 107 of the control logic), and line and
branch coverage read 99.8% and 98.0% at 1.0625 GHz.
