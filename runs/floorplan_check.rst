.. ============================================================================
.. floorplan_check.rst : floorplan check on damaged layouts
.. ============================================================================

=====================================
Floorplan Check on Damaged Layouts
=====================================

1. Purpose
==========

The floorplan check must fail when a placed layout breaks a floorplan or
scan rule. It was run on the placed DEF of the first placement and on two
copies of it, each edited in a scratch folder outside the repository.

2. Edits and Results
====================

The table below lists each input, the edit and the outcome.

=========  ====================================================  ==========  =========
Input      Edit                                                  Exit code   Failures
=========  ====================================================  ==========  =========
Placed     none                                                  0           0
First      mapper table macro 1 turned to R180 and moved 5 um    1           3
           below the north edge of the core
Second     ``pl_valid`` moved to the east edge, and one SI pin   1           3
           of chain 0 taken off its net
=========  ====================================================  ==========  =========

The failing lines of the first copy are shown below.

.. code-block:: text

   FAIL  macro u_front_end.u_mapper.u_table.g_macro\[1\].u_table.u_macro: FIXED S, inside the core and flush with its edge
   FAIL  10 facing pairs of 22 macros, channel 12.0 um
   FAIL  no cell centre inside a macro halo of 2.0 um (102 found)

The failing lines of the second copy are shown below.

.. code-block:: text

   FAIL  pins on their interface's edge (pl_valid on east)
   FAIL  chain 0: 409 flops on clk_core, scan_out reached False, ends on a first stage False
   FAIL  12385 of 12509 scan flops on a chain

3. Notes
========

The moved macro also broke its pair, and cells that the flow had placed
legally next to the old position now lie in its new halo, so one edit gave
three failures. The cut chain shows up twice, as a chain that no longer
reaches its scan output and as flops that are on no chain. The check was
not run on a layout with a chain that ends on a synchronizer first stage or
mixes clock domains, because the stitch script never builds one.
