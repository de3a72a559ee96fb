.. ============================================================================
.. handoff_models.rst : hand-off models checked against the block netlist
.. ============================================================================

====================================
Hand-off Models Against the Netlist
====================================

1. Run
======

The hand-off views were written by ``make -j4 handoff handoff-check`` at
commit ``e19c191`` from the final files of run full5 in build/final (database
SHA-256 ``4d7cbec7b77d``, netlist ``097ed0e33ca3``, parasitics
``3fdb5aa91d6c``). The make run took 4 minutes 37 seconds on four pinned
cores. It wrote the netlist and model constraints, the models of the five
cases and the LEF, then timed every case twice in fresh timer sessions, once
as the netlist with its SPEF and once as the model in a one-cell wrapper.
Every constraint file was read without a warning, check_setup found nothing
in any session, and the functional netlist sessions found ``clk_div2`` and
``clk_div4`` as generated clocks on the two divider gates with two and four
core periods. The LEF check passed for all 151 signal pins and both supply
pins. The model comparison missed in every case, so ``make handoff-check``
ends with an error.

2. Model Comparison
===================

Section 2 is the table that ``scripts/handoff_check.py table`` wrote to
build/handoff_logs/models.rst in that run, copied here unchanged. Each slack
is the worst over the ports of the case, and a miss is a port check whose
model slack differs from the netlist's by more than 2 ps and 1%. A tighter
miss is one where the model is the more pessimistic.

.. Written by scripts/handoff_check.py table (make handoff-check). Do not edit.

Layout: build/final, marietta_dmx.odb 4d7cbec7b77d. Commit: e19c1911a387.
Slacks and differences in ps. A difference is the model's slack less the netlist's.

========  =====  ==============  ============  ======================  =============  ===========  =====================  ===============
Case      Ports  Setup, netlist  Setup, model  Worst setup difference  Hold, netlist  Hold, model  Worst hold difference  Misses
========  =====  ==============  ============  ======================  =============  ===========  =====================  ===============
func_ss   128    44.0            44.7          297.4                   54.7           55.8         14.1                   35 (20 tighter)
func_tt   128    129.5           130.1         224.2                   32.0           29.5         9.6                    32 (19 tighter)
func_ff   128    169.6           170.1         182.9                   19.2           17.3         7.2                    31 (19 tighter)
shift_ss  136    6807.6          6803.7        8.0                     47.8           52.7         14.5                   25 (19 tighter)
shift_ff  136    7251.3          7249.8        2.6                     8.4            9.0          7.7                    24 (19 tighter)
========  =====  ==============  ============  ======================  =============  ===========  =====================  ===============

3. Misses
=========

The misses fall into the four classes below, counted over the five cases
from the comparison files of the same run. The AHB class holds 19 inputs
(``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hsel`` and
``ahb_htrans``). Every converter and payload port agrees within the
tolerance at every corner, except ``pl_valid`` setup at SS (2.2 ps tighter).

=======================  ======  =======  ==============  ===========
Ports                    Check   Model    Ports a case    Largest ps
=======================  ======  =======  ==============  ===========
AHB inputs               hold    tighter  19              14.5 (SS)
``rst_core_n``           setup   looser   1, func only    297.4 (SS)
``scan_in``              setup   looser   7, func only    186.5 (SS)
``scan_in``              hold    looser   4 to 7          6.0 (SS)
=======================  ======  =======  ==============  ===========

The AHB hold misses come from the model writer. For ``ahb_haddr[10]`` at SS
the netlist's worst hold path needs 98.2 ps of hold at the port, and the
model's arc asks 111.7 ps. The writer's arcs for ports with many registers
behind them come out pessimistic by up to 14.5 ps, and the cause could not
be removed from outside the writer. These misses are on the safe side.

``rst_core_n`` is bounded by a maximum delay that ignores the clock latency.
A model arc holds the latency of the capture clock inside the block, which
no constraint at the top can take out again, so the model's setup check of
this port is looser by about the core clock's insertion delay.

``scan_in`` in functional mode reaches the first flop of each chain. Chains
1 to 6 start on divided-clock registers, and chain 7 on an ``hclk``
register. The model relates every arc to a clock port, so arcs into div2
and div4 registers take the core clock's setup uncertainty in place of the
divided clock's, 28.2 and 84.7 ps less, which is the difference seen on
chains 1 to 4 and on chains 5 and 6. The path into chain 7 crosses to
``hclk`` under a maximum delay that ignores the clock latency, as the reset
does. In shift mode, where every register is on ``scan_clk``, only the small
hold misses remain.

4. Clock-to-Output Derates
==========================

The model writer keeps the constraints' derates in the setup and hold arcs
of the inputs but leaves them out of the clock-to-output arcs. The unscaled
func SS model of the same run, timed and compared by the same scripts, gave
the output differences below. Scaling each late table by 1.05 and each
early table by 0.95, the factors of the constraints, brought them to the
values of the hand-off model. The input arcs are not touched by the
scaling.

=====================  ===========================  ===================
Outputs, func at SS    Unscaled model, ps           Hand-off model, ps
=====================  ===========================  ===================
converter outputs      +22.8 to +23.4 setup         within 0.7
converter outputs      +21.8 to +22.0 hold          within 0.7
AHB outputs            +25.2 to +29.6 setup         within 0.5
AHB outputs            +23.4 to +27.2 hold          within 0.5
=====================  ===========================  ===================

5. Checks on Broken Inputs
==========================

Each check of the hand-off was run once on a broken input in a scratch
folder, with the outcomes below.

=================  ==============================================  ============================================
Check              Damage                                          Outcome
=================  ==============================================  ============================================
constraints        ``pl_ready`` written as ``pl_redy``             Warning 366 while reading and one output
                                                                   without delay reported, exit 1
constraints        ``dac_level`` left out of the converter inputs  five inputs without delay reported, exit 1
LEF                ``dac_level[0]`` moved from M4 to M5            the pin, its layer and edge named, exit 1
derate step        constraints with an early cell derate only      refused, exit 1
model comparison   the unscaled func SS model of section 4         139 misses, 104 of them on outputs, exit 1
=================  ==============================================  ============================================

6. Open
=======

The model comparison fails and stays in as a listed miss. The views were not
timed at a chip top, and the GDS was not merged with macro layouts, since
the macros have no layout of their own.
