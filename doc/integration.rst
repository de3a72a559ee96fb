.. ============================================================================
.. integration.rst : notes for the chip top that instantiates the block
.. ============================================================================

==================================
Marietta-DMX Integration Notes
==================================

1. Block Summary
================

Marietta-DMX is one lane's transmit DSP and is instantiated four times at the
chip top, once per optical lane. Each copy is a flat hard block with its own
clock trees, power grid and scan chains. The block needs one 1.0625 GHz core
clock from the lane PLL, the 250 MHz fabric clock for its AHB-Lite slave, and
the 100 MHz tester clock in scan shift.

2. Clocks
=========

The divided clocks are made inside the block and are not ports. The timing
views define them as generated clocks on the outputs of the two divider gates,
so that the top can time the converter and payload ports against the core
clock alone. Table 2-1 lists the clocks that the top must provide.

==========  ===========  =========================================================
Port        Frequency    Notes
==========  ===========  =========================================================
clk_core    1.0625 GHz   converter and payload ports are timed on this clock
hclk        250 MHz      asynchronous to clk_core
scan_clk    100 MHz      only while ``test_mode`` is high
==========  ===========  =========================================================

3. Resets
=========

``rst_core_n`` may be asserted and released at any time. It must stay low for at
least four ``clk_core`` cycles, and for three ``hclk`` cycles when an AHB access
may be in flight. ``hresetn`` must be released synchronously to ``hclk``, as
AHB-Lite requires. The resets are independent, and the specification (section
2.3) gives what each one alone does.

4. Port Timing
==============

Input and output delays count from the mean clock arrival at the block's port
registers. Table 4-1 gives the budgets that the top must meet outside the block.

==============  =======  ===============================  ===================
Interface       Edge     Ports                            Budget in and out
==============  =======  ===============================  ===================
Converter       east     ``dac_*``                        612 ps
Payload         west     ``pl_*``                         424 ps
AHB-Lite        north    ``ahb_*``                        2.0 ns on hclk
==============  =======  ===============================  ===================

5. Hand-off Views
=================

``make handoff`` writes the views for the top owner to build/handoff, from the
final database and files of the routed block. Table 5-1 lists each file, the
corner it holds and how it is made.

======================  ======  ==========================================================
File                    Corner  Made by
======================  ======  ==========================================================
marietta_dmx.gds        any     copy of the final GDS, with the macros as empty cells
marietta_dmx.lef        any     abstract of the final database, written in the TT session
marietta_dmx_ss.lib     SS      timing model of the final database and SPEF at SS
marietta_dmx_tt.lib     TT      timing model of the final database and SPEF at TT
marietta_dmx_ff.lib     FF      timing model of the final database and SPEF at FF
marietta_dmx.v          any     copy of the final netlist, without fillers and taps
marietta_dmx.spef       any     copy of the parasitics extracted from the final layout
marietta_dmx.func.sdc   any     copy of the functional constraints
marietta_dmx.shift.sdc  any     copy of the scan shift constraints
======================  ======  ==========================================================

Each Liberty view is written in a session of its own, which reads the final
database, the SPEF, the cell libraries of its corner and the typical views of
the macros. No other corner is loaded, because a session with several corners
gives every view the slow clock-to-output. The session reads the functional
SDC without its ``set_driving_cell`` line, so that the driver of an input is
counted once, by the top, and not also inside the model. That SDC defines
``clk_div2`` and ``clk_div4`` on the divider gates, and the session stops
when any of ``clk_core``, ``clk_div2``, ``clk_div4`` or ``hclk`` is missing.
The make target refuses a functional SDC copy without the two generated
clocks for the same reason.

The views model functional mode only, with ``test_mode`` and ``scan_en`` held
at 0. The models carry no on-chip variation, so the top must derate the
block's arcs with its own ``set_timing_derate``, as it does for standard
cells. Path exceptions given with ``-to`` or ``-through`` are not carried
either. The scan outputs, which the functional SDC leaves untimed, therefore
have ordinary clock-to-output arcs in the models and may read as too tight.
Both SDC copies set their port budgets from the mean clock arrival of the
sign-off package's SDC procedures, which must be loaded wherever they are
read.
