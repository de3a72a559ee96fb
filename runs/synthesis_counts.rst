.. ============================================================================
.. synthesis_counts.rst : cell count per unit at the first synthesis
.. ============================================================================

=======================================
Cell Count per Unit at First Synthesis
=======================================

1. Build
========

The first synthesis of the complete RTL ran at the SS corner with RVT,
LVT and SLVT cells, flops in RVT only, DFFHQx4 barred and the registers
kept as written (``make synth``). It took 33 s of CPU on four threads. The
totals are given below, with areas from the LEF views.

=================================  ==============
Figure                             Value
=================================  ==============
Standard cells                     52,942
Registers                          12,511
Macros                             22
Standard cell area                 8,148.0 um2
Macro area                         13,670.3 um2
=================================  ==============

2. Cells per Unit
=================

The counts per unit come from a second build that keeps the borders of the
units below the top (``make synth-units``), since the flat netlist names
only its registers after their units. That build has 52,016 cells with the
macros, 948 fewer than the flat one, because the kept borders let less
logic be duplicated for speed. The table compares each unit with the
estimate of the Marietta-DMX Implementation Plan (section 3) at four filter
taps.

=========================================  ===============  ========  =========
Unit                                       Instance         Plan      Counted
=========================================  ===============  ========  =========
Ingress, payload FIFO, unpacker, mapper    u_front_end      7,500     7,113
IFFT                                       u_ifft           22,000    24,557
Symbol buffers and playback control        u_buffer_bank    3,000     5,448
Band clips, filter bank, egress, loop      u_back_end       15,000    11,623
AHB-Lite slave and registers               u_ahb_regs       3,500     2,100
Configuration port, div4 side              u_core_port                1,091
Clocks, resets, multiplexers, top          (the rest)       100       84
Total                                                       52,100    52,016
=========================================  ===============  ========  =========

The IFFT is 12% over its estimate and the symbol buffers 82% over, while
the back end is 23% under. The plan gave the AHB-Lite slave and the
configuration registers one figure, which the two configuration units
together (3,191) meet.

3. Threshold Flavours
=====================

The shares of the flat netlist are given below. SLVT stays far under its
limit of 35% of the cells.

=======  ========  =======
Flavour  Cells     Share
=======  ========  =======
RVT      47,390    89.5%
LVT      3,606     6.8%
SLVT     1,946     3.7%
=======  ========  =======

4. Timing Estimate
==================

Synthesis aims at 95% of each period (section 6). Against that aim it
estimates the core clock as missed by 66 ps, and its worst reported path
lies in the div2 domain, from ``u_ifft.u_stage2.active_pipe`` to the W8
rotator of stage 3 (-131.4 ps with ideal clocks and wires by fanout). Its
report also names the host request into the div4 synchronizer
(``u_ahb_regs.cross_req`` to ``u_core_port.u_request_sync.first_stage``) as
the latest path, although that path is bounded only by its 941 ps maximum
delay and has 505 ps of slack after placement. The router's timer gives
every clock positive slack after placement (see the first placement
record), so no RTL change follows from this estimate alone.

5. Checks
=========

``make equivalence`` proved the placed netlist, with its scan chains and
with ``scan_en`` and ``test_mode`` held low, equal to the RTL in about a
minute. An earlier try on a synthesized netlist without the synthesis
stages as hints ended with no answer after its 900 s budget. Gate
simulation of this netlist was not run here.

6. Aim of the Synthesis
=======================

Two builds of the same RTL at the full period placed the div2 domain 28 ps
short. The IFFT paths there run through about 40 full adders after a
control register or a macro read, and the synthesis estimate of them was
optimistic. Builds that aim at 95% of the period were compared with the
full-period build below, all placed by the same flow.

===============================  ===========  ===========  ===========
Build                            Cells        clk_div2     clk_core
===============================  ===========  ===========  ===========
Full period                      52,034       -28.1 ps     +173.3 ps
Full period, 5% derate figure    52,230       +39.1 ps     +166.1 ps
Aim at 95% of the period         52,223       +77.5 ps     +171.2 ps
===============================  ===========  ===========  ===========

The aim of 95% was kept. The same setting on the final RTL gave +29.6 ps,
so the div2 slack moves by some 50 ps between builds and placements, and
the margin left for the clock tree on these paths is small.
