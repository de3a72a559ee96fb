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

Neither SDC limits the slew on clock paths, and sign-off holds the clock
slew to 60 ps at TT. From release 1.2 the clock report holds the same limit
at SS and FF on the register clock pins. Run on the final layout of the
build at commit 11037e4 with its limit set to 40 ps in a scratch copy of
the script, it reported 42.6 ps at SS and exited with 1.

The checks added in release 1.2 were seen to fail as below, each on copies
made in the build folder and not kept.

==================  ========================================================  ==========================================
Check               Damage                                                    Outcome
==================  ========================================================  ==========================================
frame_compare       one macro of the 1.1 final DEF moved by 54 nm             the macro named, exit 1
frame_compare       one M7 stripe of the 1.1 final DEF removed                stripe count and grid digest, exit 1
floorplan, chains   lock-up latch ``scan_lockup_4_0`` removed                 2 latches for 3 changes of tree, exit 1
floorplan, chains   SI of two chains swapped                                  longest chain 2,489 flops, exit 1
floorplan, spares   cluster g4_2 removed                                      17 spares missing, region empty, exit 1
floorplan, spares   ``spare_g4_2_inv0/Y`` joined to a function net            1 loaded spare output, exit 1
==================  ========================================================  ==========================================
