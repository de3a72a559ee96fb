.. ============================================================================
.. own_checks.rst : own checks run on broken inputs
.. ============================================================================

==================================
Own Checks on Broken Inputs
==================================

1. Purpose
==========

Each of the project's own checks must fail when its input is wrong. Every
check below was run once on a copy of a routed layout that was broken on
purpose in a scratch folder outside the repository. The layout was an
earlier trial placement of this design, built by the flow's own scripts
from a scratch copy with a wider FIFO channel, before the flow in flow/
reached the same state. The floorplan check has its own record
(runs/floorplan_check.rst).

2. Results
==========

The table below lists each check, the damage and the outcome.

==================  ========================================================  ==========================================
Check               Damage                                                    Outcome
==================  ========================================================  ==========================================
clock_report        one core flop's clock pin moved to the core root          232 ps of skew reported, exit 1
clock_report        parasitics file missing                                   exit 1
vt_share            every RVT cell renamed to its SLVT twin                   93.7% SLVT reported, exit 1
utilization         the macros deleted from the placement database            21.6% reported, exit 1
scan shift          one SI pin tied low                                       chain trace stops at 399 flops, exit 1
scan shift          one SDFHx1 swapped for the falling-edge SDFLx1            211 wrong bits, exit 1
reset               the D input of the pl_ready flop left floating            pl_ready stays unknown, exit 1
GDS merge           no empty macro cell allowed                               the three macro cells named, exit 1
==================  ========================================================  ==========================================

The clock slew check of the requirements is not written, because neither
SDC limits the slew on clock paths.
