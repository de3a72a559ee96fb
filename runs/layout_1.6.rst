.. ============================================================================
.. layout_1.6.rst : layout runs of release 1.6
.. ============================================================================

==========================================
Marietta-DMX Release 1.6 Layout Runs
==========================================

1. Runs
=======

Every run below places the synthesized netlist of release 1.5 (build b12,
synthesis at 1.25 GHz) on the outline of the Release 1.6 Area Plan, at
eight threads, in a build folder of its own. A run was judged by timing
sessions of its final netlist and SPEF in both modes at SS and FF, and the
taken one by the whole sign-off at both grades (runs sig1250e1 and
sig1062e1, and Release 1.6: Release Run). The
converter inputs are the seven ports ``dac_strobe[1:0]`` and
``dac_level[4:0]``. The table gives the figures that decided each next
step, at 1.25 GHz, with the constraints read after the SPEF unless it says
otherwise.

=====  ========================================  ==========  ==========  ==========  =========
Run    Change                                    Converter   Converter   Converter   Crossing
                                                 setup       hold        hold        div4>div2
                                                 SS ps       SS ps       FF ps       SS ps
=====  ========================================  ==========  ==========  ==========  =========
fpA    candidate A of the area plan, flow of     +3.0        -7.4        +3.3        39.6
       release 1.5                               (sign-off)  (sign-off;
                                                             TT -3.4)
fpB    candidate B, to global route only         -4.1        n/a         n/a         n/a
                                                 (global
                                                 route)
h10    fpA with the converter inputs' hold aim   +0.9        -14.4       +2.0        n/a
       raised from 4 to 10 ps                    (SDC        (SDC        (SDC
                                                 first)      first)      first)
w1     fpA with the converter-input window on    +5.8        +5.8        +8.8        39.6
       extracted wires in the ECO stage
p1     w1 with the 37 port registers put at the  -0.3        +6.8        +7.7        n/a
       core edge beside their pins
d1     w1 with every input's port buffer at the  +4.5        +9.2        +10.8       47.3
       legal point nearest its pin and the net
       to it kept from repair
e1     d1 with two rounds of the ECO stage's     +6.7        +6.6        +9.2        37.5
       branch trim, each routed and extracted
=====  ========================================  ==========  ==========  ==========  =========

Run w1 passed the whole sign-off at 1.25 GHz (run sig1250w1: SIGNOFF PASS,
setup +4.4 ps, hold +2.3 ps, 101.1 mW), but its timing model of
``scan_in[4]`` missed the netlist (section 2.5). Run d1 met every port
check of the views and missed the crossing aim (section 2.6). Run e1 was
taken. Its final DEF is ``c44a9ba7b504`` (sha256).

2. Findings
===========

2.1 Hold of the converter inputs at SS
---------------------------------------

The first full layout (fpA) met hold at FF but missed it at SS and TT at
``dac_strobe[0]`` and ``dac_strobe[1]``, by 7.4 and 3.4 ps in sign-off,
while their setup at SS had 18.6 ps to spare. These inputs pass a port
buffer and an AND2 to their registers, 42 ps at SS, and their clock branch
passes four RVT buffers that slow down at SS more than the tree's LVT
buffers do, so hold at SS needs more data delay than hold at FF. The
route stage had met it on global-route parasitics, 2.1 ps above its aim,
but on the extracted wires the ECO stage found -6.4 ps. The ECO stage's hold repair
could not help, since the window at SS is about 12 ps and its smallest
hold buffer adds 25 ps at SS.

Raising the inputs' hold aim for the route stage to 10 ps (h10) made it
worse: hold at SS then ranged from -14.4 to +15.1 ps over the seven inputs,
because the estimate missed each input by a different amount. The fix is a
step of the ECO stage on the extracted wires: the first cell of each input
takes the buffer size and threshold voltage, out of twelve, that leave the
most of setup at SS and hold at SS and FF (flow/eco.tcl). In w1 it took
both strobe buffers from BUFx3 SLVT to BUFx2 RVT and one level buffer from
RVT to LVT, and left the other four. The worst of the three slacks over the
seven inputs is then 5.8 ps.

2.2 Reading order of the constraints
------------------------------------

The port budgets count from the register nearest the mean clock arrival,
and that register is chosen when the constraints are read. The finish
stage read them before its extracted SPEF, which put the converter setup of
p1 at +6.3 ps where the sign-off order gives -0.3 ps. The finish stage now
reads them again after the SPEF (flow/finish.tcl). The figures of h10 are
from the earlier order and marked so.

2.3 Port registers at their pins
--------------------------------

The design review of the floorplan (design review section 8) found four
converter-input registers of fpA 14 to 24 um from their pins, against at
most 6.9 um in release 1.5. Run p1 put all 37 port registers at the core
edge beside their pins (at most 5.2 um after legalizing). That moved the
window to the other side: setup at SS -0.3 ps at ``dac_level[4]`` and
-0.2 ps at ``dac_strobe[0]``, with hold at SS of 12 ps and more, since the
branch offsets (-5 ps at SS, -20 ps at FF) were set for registers spread
inwards. w1 keeps the registers where timing-driven placement puts them,
and the tree stage's note says so.

2.4 Crossing of div4 into div2
------------------------------

The div4-to-div2 crossing is 39.6 ps at SS on the final layout (own aim
40 ps, limit 50 ps), against 35.7 ps in release 1.5. Its worst pair is the
band 0 read enable register (312.6 ps) and band 0 macro 3 (352.2 ps), whose
branch sits beside the north gap. The ECO stage trims the branches once on
extracted wires, and that branch kept a 9 ps error. The crossing passes its
aim, with 0.4 ps to spare.

2.5 Port buffers and the timing models
--------------------------------------

The hand-off views of w1 met every port check but one: at shift FF the
timing model read the hold of ``scan_in[4]`` 2.1 ps looser than the
netlist (31.1 against 28.9 ps), over the check's 2.0 ps. The scan inputs
had no port buffer, and hold repair had put a buffer on that input's port
net 76 um from its pin, beside the chain's first flop, so the port wire had
a slew of 34.4 ps that the model's port wire correction does not follow
closely enough. In d1 every read data input's port buffer stands at the
legal point nearest its pin, out of the macro halos, the net from the pin
to it is kept from repair, and each scan input has a port buffer of its
own (flow/place.tcl, flow/scan_stitch.tcl). The widest scan input slew is
then 9.3 ps, and the views of both grades meet every port check in all
eight cases. ``scan_en`` and ``test_mode``, which drive the first level of
their own trees, keep their places. The port buffers moved the whole
layout, and the converter-input window step then chose other cells: its
worst slack over the seven inputs is 4.5 ps (setup at SS), and the
converter outputs keep 2.1 ps of setup at SS.

2.6 Branch trim in two rounds
-----------------------------

d1 missed the own aim of 40 ps at the div4-to-div2 crossing: 47.3 ps at SS
between the band 3 read address register (311.6 ps) and band 3 macro 1
(359.0 ps). That macro's branch had taken the weakest sizes, BUFx8 at the
pins behind a BUFx4f feed, to meet its aim at FF, and weak buffers slow
down more at SS than the tree's: it arrived 21.7 ps after its aim at SS and
1.0 ps after it at FF. The ECO stage had chosen those sizes in one round,
from the size steps alone, because a resized buffer leaves its nets open.
In e1 the trim runs two rounds, each of which resizes, legalizes, routes
the touched nets and extracts again before the next measures. The crossing
is then 37.5 ps at SS and 26.1 ps at FF, the converter inputs keep 6.6 ps,
and their outputs are no longer the worst of clk_core.

2.7 Hold buffers by class
-------------------------

Hold is met at FF in both modes on e1: +5.5 ps in the functional mode (at
``dac_level[3]``) and +13.5 ps in scan shift, in sign-off at 1.25 GHz, and
the least hold slack of any mode and corner is +1.6 ps (functional, SS).
``make hold-classes`` counts the hold buffers of the final database by the
class of the path that each chain of them serves. The table sets e1 beside
the layout of release 1.5 (build b12).

==========  ===========  ===========
Class       1.6 (e1)     1.5 (b12)
==========  ===========  ===========
scan        94           77
port        204          255
macro       682          764
host_reset  43           130
crossing    437          418
other       121          124
all         1,581        1,768
==========  ===========  ===========

The denser core holds 187 fewer hold buffers. The host and reset class
fell most, from 130 to 43, where the port buffers of the AHB-Lite and reset
inputs now stand at their pins; that cause was not traced further. The
macro class fell by 82, and the scan and crossing classes grew by 17 and
19.

3. Not Run
==========

Candidate B was not taken past global route. Runs p1 and d1 were not
taken to sign-off, and the branch offsets of p1 were not retuned for
registers at the pins. Run w1's whole sign-off at 1.0625 GHz was not run.
