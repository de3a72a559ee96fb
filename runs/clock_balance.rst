.. ============================================================================
.. clock_balance.rst : crossing mismatch before and after the macro branches
.. ============================================================================

================================
Marietta-DMX Clock Balance
================================

1. Cause
========

The crossing arrival mismatch of run full3 was met by chance. Each macro
clock group was fed from the tree net two levels above its nearest register
leaf, a fixed choice that did not look at the arrivals, so the worst
crossing moved from 44.8 ps (full1) to 56.5 ps (full2) and back to 44.8 ps
(full3) as hold buffers and leaves moved. In each case the worst pair was a
symbol-buffer macro on ``clk_div2`` that was clocked 40 to 50 ps after the
``clk_div4`` registers that drive its read address.

2. Fix
======

From commit 73910c1 each macro group gets a branch of two buffers whose feed
net and pin buffer size are chosen from arrivals measured on the built tree
at SS and at FF. The branch aims at the middle of the arrivals of the
registers that launch into the macros or capture from them. The clock
report then runs on the estimated wires of the clock tree stage, and the
build stops before routing if a crossing exceeds 45 ps at either corner.
The method is described in the floorplan document, section 2.3.

The balance rounds of the final layout (run full4) ended as below, from
``build/cts/macro_balance.rpt``. The error is the macro arrival less the
middle of its partners, derates included, at the worse corner.

=====  ==========================  =========  ===========================  =========
Group  Macros and clock            Partners   Branch kept                  Error ps
=====  ==========================  =========  ===========================  =========
0-7    symbol buffers, clk_div2    154 each   tree nets 2 to 4 levels in   2.3-8.7
8      payload FIFO write, core    72         level 4 net, BUFx8           5.5
9, 10  mapper and FIFO read, div4  425, 342   level 3 net                  2.6, 3.3
11     IFFT lines, gated div2      153        first tree net, BUFx6f       6.9
12     IFFT lines, gated div2      168        gate output, BUFx6f          20.9
=====  ==========================  =========  ===========================  =========

Group 12 has no tree net within reach whose arrival suits it at both
corners. Its error of 20.9 ps is at FF, where its partners span only
5.4 ps, so its crossings stay near 24 ps in the worst case.

3. Two Placements
=================

The fix was judged on two placements. Build A is the placement of run full3
(placement density 0.60), which run full4 repeats exactly. Build B was made
with ``make finish clock-report PLACE_DENSITY=0.70``: the denser placement
moves every register, leaf buffer and hold buffer, as a netlist change or
an ECO would. Each build was routed once with the old macro branches (the
flow of commit ecbbcb2) and once with the new ones (commit 73910c1). The
table below gives the worst mismatch of each crossing on the final layout
of each build, from ``make clock-report``, in ps.

=====================  =====  ========  ========  ========  ========
Crossing               Corner A before  A after   B before  B after
=====================  =====  ========  ========  ========  ========
clk_core -> clk_div2   SS     28.9      20.3      28.0      16.7
clk_core -> clk_div4   SS     21.4      8.2       18.2      12.8
clk_div2 -> clk_div4   SS     36.0      18.0      22.6      10.4
clk_div4 -> clk_core   SS     18.6      6.6       13.8      11.0
clk_div4 -> clk_div2   SS     44.8      22.3      45.8      11.4
clk_core -> clk_div2   FF     13.6      8.0       14.5      8.6
clk_core -> clk_div4   FF     17.6      10.8      7.9       7.0
clk_div2 -> clk_div4   FF     20.8      9.7       18.7      8.3
clk_div4 -> clk_core   FF     11.1      10.5      8.0       7.3
clk_div4 -> clk_div2   FF     33.4      9.2       41.2      9.6
=====================  =====  ========  ========  ========  ========

No path runs from ``clk_div2`` to ``clk_core`` directly, so that crossing
has no endpoint and is left out. With the old branches build B missed the
40 ps aim at both corners. With the new ones every crossing of both builds
is within 23 ps, and the worst moved from 22.3 ps to 16.7 ps between the
two placements. The crossing classes of the design map onto these lines as
follows: the filter bank output is ``clk_div4 -> clk_core``, the symbol
buffer reads are ``clk_div2 -> clk_div4`` and ``clk_div4 -> clk_div2``
(read address into the macros), the payload FIFO and the budget loop are
``clk_core -> clk_div4`` and ``clk_div4 -> clk_core``.

Insertion delay and skew of the same builds are given below, at SS, from
the same reports. The targets are 350 ps for ``clk_core``, 420 ps for the
divided clocks and 80 ps of skew.

==========  ===============  ===============  ===============  ===============
Clock       A before         A after          B before         B after
            latest / skew    latest / skew    latest / skew    latest / skew
==========  ===============  ===============  ===============  ===============
clk_core    341.4 / 8.5      340.9 / 8.6      336.6 / 7.2      337.1 / 7.1
clk_div2    380.8 / 68.1     360.2 / 23.2     378.9 / 64.4     352.7 / 21.0
clk_div4    359.2 / 43.5     345.6 / 17.5     348.6 / 30.1     345.5 / 25.6
==========  ===============  ===============  ===============  ===============

The divided skew fell by two thirds because the macros were the latest pins
of both divided clocks.

4. Check Ahead of Routing
=========================

On estimated wires the clock tree stage of run full4 read a worst crossing
of 22.7 ps at SS and 16.0 ps at FF, close to the 22.3 ps and 10.8 ps of the
routed layout. Its ``clk_core`` insertion read 360.3 ps against 340.9 ps
after routing, so the check before routing holds the crossings only. The
check script was seen to fail on the report of run full3 with a bound of
40 ps (44.8 ps) and on a report cut short.
