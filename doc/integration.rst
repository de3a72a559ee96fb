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

The Makefile builds the views for the top owner under build/handoff: GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF, and the
SDC of each mode with the divided-clock definitions. Each Liberty view is
written in a session that loads one corner only, from an SDC without driving
cells, because a session with several corners gives the fast view the slow
clock-to-output.
