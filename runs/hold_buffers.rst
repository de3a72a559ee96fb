.. ============================================================================
.. hold_buffers.rst : hold buffers of release 1.3 by cause, and flow fixes
.. ============================================================================

================================
Marietta-DMX Hold Buffers
================================

1. Hold Buffers of Release 1.3
==============================

The 1.3 layout holds 4,588 hold buffers (3,440 BUFx2 and 1,148 BUFx4). The
clock tree stage inserts them with an 18 ps margin on the placement estimate
and the route stage with 10 ps on the global route estimate. Each chain of
hold buffers is traced to the worst FF path through it in either mode, and
the chain takes the class of that path. The classes are tried in the order
of the table, and the first that fits wins.

==========  ===================================================================
Class       Path served
==========  ===================================================================
scan        into a scan input, a lock-up latch or a scan output, from a register
port        from an input port or into an output port, test and reset ports too
macro       into or out of a macro pin
host_reset  hclk tree at either end, or a reset synchronizer output into
            ``u_core_port`` or ``u_reset_control``
crossing    between two of clk_core, clk_div2 and clk_div4
other       within one tree
==========  ===================================================================

In shift mode every register runs on the scan clock, so the two ends are
judged by their functional trees, which are found by walking back from each
clock pin. ``make hold-classes HOLD_DB=...`` writes the count below and
fails on any buffer that it cannot place in a class. On a copy of a database
in which one hold buffer drives nothing (``make hold-classes-fault``, made
by tests/cases/hold/orphan.tcl from the final database of build hold3) it
failed, as it must, with these lines.

.. code-block:: text

   hold_classes: 1 buffers with an open pin: hold5900
   hold_classes: 2 buffers in no class: hold5900 hold5901
   hold_classes: 2 buffers could not be assigned

It fails as well on a missing database and on one without hold buffers.
The classes of the 1.3 layout (run hold13) are given below, with the mode of
the path that each chain serves and the estimate of section 2.4.

==========  =======  =====  =====  =====  ======  =================  ===================
Class       Buffers  BUFx2  BUFx4  Func   Shift   Longest chain      Needed at 5 ps, FF
==========  =======  =====  =====  =====  ======  =================  ===================
scan            946    879     67    616     330  5                  70
port            290    184    106     38     252  6                  107
macro           566    374    192    512      54  6                  203
host_reset    2,075  1,459    616      0   2,075  9                  831
crossing        565    423    142    540      25  4                  6
other           146    121     25    104      42  2                  33
all           4,588  3,440  1,148  1,810   2,778                     1,250
==========  =======  =====  =====  =====  ======  =================  ===================

Every host_reset chain lies between ``u_ahb_regs`` on the hclk tree and
``u_core_port`` on the clk_div4 tree, on a functional data pin in shift
mode. In the functional mode these paths carry no hold check.

2. Flow Timing Against Sign-off
===============================

2.1 Method
----------

``make hold-compare`` times the 1.3 layout twice. The flow's view loads the
four scenes of flow/scenes.tcl in one session, as the clock tree and route
stages do, with the placement estimate or with a fresh global route and its
estimate. The one-corner view reads the final netlist, sign-off's FF SPEF
and the effective SDC of each mode, one mode a session, with the clock gate
copies of the sequential libraries. The one-corner view gave sign-off's own
hold slack at every one of the 54,140 endpoints within 0.005 ps. The
difference is the flow's slack less the one-corner slack, so a negative
difference is pessimism of the flow, which buffers ends that sign-off
passes, and a positive one is optimism, which the margins must cover.

2.2 Distribution
----------------

The distribution of the difference with the global route estimate of the
route stage is given below in ps (run hold13).

=====  ==========  ======  ======  =====  ======  =====  =====
Mode   Class       Ends    Min     p5     Median  p95    Max
=====  ==========  ======  ======  =====  ======  =====  =====
func   scan        12,702  -7.6    -0.8   0.6     2.3    13.7
func   port        348     -12.9   -10.2  -3.2    2.8    14.6
func   macro       1,634   -18.0   -6.8   5.1     19.3   37.0
func   host_reset  335     -11.4   -8.2   -2.4    3.2    7.9
func   crossing    464     -10.0   -4.9   1.0     6.5    14.2
func   other       11,581  -28.6   -6.9   0.6     3.2    14.1
func   all         27,064  -28.6   -6.2   0.6     4.3    37.0
shift  host_reset  879     -19.2   -10.0  -6.0    2.0    8.0
shift  port        85      -41.0   -37.8  -25.1   9.2    21.5
shift  all         27,076  -41.0   -6.5   0.6     4.4    37.0
=====  ==========  ======  ======  =====  ======  =====  =====

The ends within 30 ps in the flow's view are the ones that the repair
leaves near its margin. There the difference reached 6.8 ps (func) and
7.2 ps (shift) at 999 ends in 1,000, and 8.8 ps at most at a register. The
26 shift port ends among them reached 14.1 ps. With the placement
estimate of the clock tree stage, the ends within 40 ps reached 11.0 ps
(func) and 10.0 ps (shift) at 999 in 1,000, and 18.3 ps and 32.3 ps at most.

2.3 Causes
----------

Each difference is split into the launch clock (or the input arrival), the
data path, the capture clock and the check. The causes found are listed
below.

The divided clocks carry the fast corner's latency in the flow. In the
four-scene session on the 1.2 clock tree database the divider gates gave
59.7 to 70.8 ps (clk_div2) and 80.0 to 93.9 ps (clk_div4) at FF, early to
late, against sign-off's 62.6 ps and 82.8 ps on the 1.3 layout. The capture
clock of the clk_div2 and clk_div4 registers is no later in the flow than
that of clk_core (table below). A mixed-corner latency of the generated
clocks is therefore not a cause on this layout, and a hold session with the
fast scenes alone was not built.

The port driver and load are the same lines of the same SDC in both views.
The reference register of each port budget is chosen as the constraints
are read, and the flow read them before any wire estimate. It chose
``u_back_end.u_bank.g_branch[0].u_branch.sample[3]`` for the scan clock
where sign-off chose ``u_buffer_bank.g_band[3].u_buffer.slot_pending[2][2]``.
At sign-off the two clock pins are 3.5 ps apart (199.5 and 196.0 ps), so
the choice itself costs little. The shift output ports are the largest
difference of all (-25.1 ps median, -41.0 ps at ``ahb_hresp``), and it lies
in the required time. The flow's required time at these ports is 48.2 ps
later than sign-off's on the global route estimate and 66.8 ps later on the
placement estimate, while the registers' clock arrivals differ by 6 to
14 ps. That excess was not traced further.

The wire estimates put every clock tree later at FF than the SPEF does, by
a different amount for each tree. The median offset of the capture clock
(flow less sign-off, func, ps) is given below.

============  =========  ===============
Tree          Placement  Global route
============  =========  ===============
clk_core      25.5       13.2
clk_div2      19.1       11.4
clk_div4      24.2       15.7
hclk          8.9        6.7
============  =========  ===============

Within one tree these offsets cancel. Between trees they do not, so the
flow reads shift-mode hclk to clk_div4 paths 6.0 ps worse than sign-off
(median of host_reset) and clk_core to clk_div4 crossings about 3 ps worse.

Two other causes were found. The router's timer takes the inputs of a gate
that carry one signal as switching together, which shortens early delays,
where sign-off takes them one by one (Marietta-DMX Tools, section 4). With
the sign-off's rule in the flow's session the func p5 of the difference
went from -6.2 to -1.1 ps and the worst ``other`` end from -28.6 to
-7.7 ps, while the p95 rose from 4.3 to 5.0 ps. The router's hold repair
also pads ends that already meet its margin. In the build of commit 3d77885
with the 1.3 flow (build base) the route stage added 1,346 hold buffers,
and 1,329 of them went to ends that had 10 ps or more in the stage's own
view before its repair.

2.4 Buffers that sign-off needs
-------------------------------

For each chain, the one-corner slack of the worst path through it less the
delay that the chain adds gives the slack without the chain. Counting each
chain's buffers at their mean delay up to a target gives the estimate in
the last column of the table of section 1. Of 4,588 buffers, about 910 are
needed for 0 ps and 1,250 for 5 ps at FF. The estimate treats each chain
alone and ignores the load that a removed buffer takes off its driver.
Chains on no worst path (52 buffers) count as needed.

3. Fixes
========

The fixes below were built in a copy of the repository at commit 3d77885
and are proposed as one change to the flow and one to tools/. The flow of
this tree does not hold them yet.

3.1 Repair settings
-------------------

The clock tree and route stages source tools/repair_timing.tcl before they
repair. It times gate inputs one by one, as sign-off does, and keeps hold
repair to the ends under the margin. Both are settings of the router and
stand in tools/ (Marietta-DMX Tools, section 4).

3.2 Port budgets on estimated wires
-----------------------------------

flow/scenes.tcl reads the constraints through a procedure, and both stages
read them again once their wires are estimated, so that the reference
register of each port budget is chosen on timing with wires, as sign-off
chooses it on the SPEF.

3.3 Chains by leaf
------------------

flow/scan_leaves.tcl runs after the clock trees are built, ahead of timing
repair. Within each piece of a chain it walks the flops leaf by leaf,
nearest leaf next, and keeps the first and last flop of the piece. On build
hold3 the 48 pieces (pieces also end where an inverter feeds a scan input)
had 2,448 leaf changes before and 397 after, 9,857 scan inputs were moved
and two buffers that then drove nothing were removed. The scan shift
simulation of the final netlist of hold3 passed (``make scan-shift``, 2,050
bits compared).

3.4 Margins
-----------

The margins are the measured optimism of each stage's estimate near the
margin, plus 5 ps that the block keeps for flat timing at the chip top. The
figures come from run hold13 (section 2.2).

===========  ==========  ==================================  =======  ======
Stage        Estimate    Optimism near the margin            Reserve  Margin
===========  ==========  ==================================  =======  ======
Clock tree   placement   11 ps, 999 ends in 1,000            5 ps     16 ps
Route        global      9 ps, worst register end            5 ps     14 ps
===========  ==========  ==================================  =======  ======

The old margins were 18 and 10 ps. The route margin rises because its
repair no longer pads met ends, which had given the 1.3 layout 13.8 ps
(func) and 7.6 ps (shift) at sign-off. The 26 shift port ends, at up to
14.1 ps, are covered by the route margin without the reserve.

4. Prototype Builds
===================

Each build was made from commit 3d77885 (the RTL of release 1.4) with four
threads, with synthesis, floorplan and placement copied from build base and
the clock tree and route stages run again. Builds base and hold3 went on
through the final stage. The table below gives the hold buffers of each
build on its final database (base, hold3) or routed database (hold1,
hold2), from ``make hold-classes``, with 1.3 for comparison.

==========  ======  ======  ======  ======  ======
Class       1.3     base    hold1   hold2   hold3
==========  ======  ======  ======  ======  ======
scan        946     998     942     113     66
port        290     282     231     224     231
macro       566     578     419     277     276
host_reset  2,075   1,618   885     958     1,069
crossing    565     528     215     236     237
other       146     159     155     184     117
all         4,588   4,163   2,847   1,992   1,996
==========  ======  ======  ======  ======  ======

The builds differ as follows. Base is the flow of commit 3d77885. Hold1
adds only the repair's limit to missed ends (18 and 10 ps). Hold2 adds gate
inputs one by one, the second read of the constraints and the chains by
leaf (18 and 10 ps). Hold3 is hold2 with the margins of section 3.4, and
is the prototype. Its flow files differ from the proposed change only in
comments.

The timing of the final layouts is given below. The 1.3 figures are
sign-off's. The base and hold3 figures are from one-corner sessions on the
flow's own extraction of the final layout, FF for hold with the clock gate
copies of the libraries and SS for setup, each mode a session, with the
project's constraints.

==================================  =======  =======  =======
Figure, ps                          1.3      base     hold3
==================================  =======  =======  =======
Worst hold, FF, func                13.8     11.5     8.9
Worst hold, FF, shift               7.6      11.7     8.9
Worst setup, SS, func               57.3     56.2     62.3
Worst setup, SS, shift              4,360.4  4,339.3  4,331.2
Hold buffers needed at 5 ps, FF     1,250    not run  961
==================================  =======  =======  =======

The worst hold end of hold3 is ``wdata_in[17]`` of the lower line macro of
the second IFFT stage, in both modes. The route stage of hold3 left
14.1 ps of hold and 56.9 ps of setup (clk_div2) in its own view, and every
crossing of its clock tree stage stayed within 45 ps. The flow's final
report read 3.6 ps of hold on the same layout, because it reads the SPEF
once for all four scenes.

5. Target for Release 1.4
=========================

With the fixes of section 3 the 1.4 build should end with no more than
2,100 hold buffers, which is hold3's 1,996 and 5% for a new placement, and
with at least 5 ps of hold at FF in both modes at sign-off.

Half of what remains is the host_reset class (1,069 in hold3, about 680 of
them needed at 5 ps at one corner). In shift mode the scan clock reaches
the hclk registers about 60 ps before the clk_div4 registers of
``u_core_port``, and the functional data pins of the core port keep their
hold check under the scan clock. Either the hclk tree aligned with the core
trees in shift mode, or no hold check on functional data pins in shift
mode, would remove most of that class. Both lie outside the timing repair
and were not tried. The macro class is a known need of the fakeram views
(about 50 ps of hold at every corner), and the crossings that remain are
the cost of the margins, since one-corner timing needs none of them.

6. Release 1.4 Build
====================

The 1.4 build took the fixes of section 3 on the RTL with the macro clock
gates (Marietta-DMX Release 1.4 Layouts). Build gate4 ended with 2,466 hold
buffers, over the target, of which 540 on macro pins and 1,190 in the
host_reset class. The gated symbol-buffer macros aim at their div4 readers
(Layouts, section 2.2), which moved their pins later against the IFFT
writers, and the host class was as section 5 describes. Build gate5 aligns
the host tree with the core port in test mode by a delay chain on the host
multiplexer's test input, the first of the two remedies named above, and
ended with 1,303. The table gives the classes by ``make hold-classes`` on
the final databases.

==========  ======  ======  ======  ======
Class       1.3     hold3   gate4   gate5
==========  ======  ======  ======  ======
scan        946     66      79      82
port        290     231     222     196
macro       566     276     540     544
host_reset  2,075   1,069   1,190   15
crossing    565     237     307     337
other       146     117     128     129
all         4,588   1,996   2,466   1,303
==========  ======  ======  ======  ======

The whole sign-off of gate5 (run sig5) passed with hold +14.8 ps at FF, and
the target of 2,100 buffers and 5 ps is met. The macro class stays the
largest, since the fakeram views need about 50 ps of hold at their inputs.

7. Not Run or Unchecked
=======================

No ``signoff run`` was made on the builds of sections 1 to 5. The hold and setup
figures of base and hold3 rest on the flow's own extraction, which leaves
out the via resistances that sign-off sets, and the TT corner was not
timed. The equivalence check, the clock report and the electrical checks of
the final layouts were not run, and hold2 was not taken past routing. The
ECO stage (flow/eco.tcl) keeps its own repair settings, since it found
nothing to repair on base and hold3. The excess in the required time of the
shift output ports (section 2.3) was not explained. The buffer need of
section 2.4 is an estimate and was not checked by taking buffers out.
