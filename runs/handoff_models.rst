.. ============================================================================
.. handoff_models.rst : hand-off models checked against the block netlist
.. ============================================================================

====================================
Hand-off Models Against the Netlist
====================================

1. Run
======

The hand-off views were written from the final files of run full5 in
build/final (database SHA-256 ``4d7cbec7b77d``) by ``make -j4 handoff
handoff-check THREADS=4`` on four pinned cores. The work tree was commit
``0510133`` with the changes that were then committed unchanged as
``7af755f``, ``f40c617`` and ``fa1dbf6``, which is why the manifest names
local changes. The first make call wrote the constraints, models and LEF in
5 minutes 7 seconds and stopped when the netlist check of each functional
case found the scan-data pins of the first flops unconstrained. After the
constraints check was taught to accept exactly those pins, a second call
finished the checks in 3 minutes 49 seconds.

Every constraint file was read without a warning. In functional mode,
check_setup on the netlist reports the SI pin of the first flop of each of
the 8 chains as unconstrained, and nothing else, because the scan inputs
are false paths there. The functional netlist sessions found ``clk_div2``
and ``clk_div4`` as generated clocks on the two divider gates with two and
four core periods. The LEF check passed for all 151 signal pins and both
supply pins. The model comparison misses in the two shift cases and in
func SS, so ``make handoff-check`` ends with an error.

2. Model Comparison
===================

Section 2 is the table that ``scripts/handoff_check.py table`` wrote to
build/handoff_logs/models.rst in that run, copied here unchanged. Each slack
is the worst over the timed ports of the case, and a miss is a port check
whose model slack differs from the netlist's by more than 2 ps and 1%. A
tighter miss is one where the model is the more pessimistic. In functional
mode ``rst_core_n`` and the eight ``scan_in`` ports are untimed on both
sides, so 119 of the 128 ports are counted.

.. Written by scripts/handoff_check.py table (make handoff-check). Do not edit.

Layout: build/final, marietta_dmx.odb 4d7cbec7b77d. Commit: 0510133f3a68 with local changes to flow/handoff.mk, flow/handoff.tcl, scripts/handoff_check.py.
Slacks and differences in ps. A difference is the model's slack less the netlist's.

========  =====  ==============  ============  ======================  =============  ===========  =====================  =============
Case      Ports  Setup, netlist  Setup, model  Worst setup difference  Hold, netlist  Hold, model  Worst hold difference  Misses
========  =====  ==============  ============  ======================  =============  ===========  =====================  =============
func_ss   119    44.0            44.7          2.2                     55.2           55.8         1.7                    1 (1 tighter)
func_tt   119    129.5           130.1         1.3                     32.0           32.5         1.3                    0 (0 tighter)
func_ff   119    169.6           170.1         0.6                     19.2           20.0         1.0                    0 (0 tighter)
shift_ss  136    6807.6          6808.9        2.5                     47.8           52.7         5.5                    6 (0 tighter)
shift_ff  136    7251.3          7252.1        2.6                     8.4            9.0          3.8                    5 (0 tighter)
========  =====  ==============  ============  ======================  =============  ===========  =====================  =============

Largest misses of each case (up to 5):

========  ==========  =====  =======  =======  ==========
Case      Port        Check  Netlist  Model    Difference
========  ==========  =====  =======  =======  ==========
func_ss   pl_valid    setup  176.453  174.290  -2.163
shift_ss  scan_in[5]  hold   96.173   101.705  5.532
shift_ss  scan_in[1]  hold   47.776   52.716   4.940
shift_ss  scan_in[4]  hold   87.082   91.752   4.670
shift_ss  scan_in[7]  hold   155.363  159.159  3.796
shift_ss  scan_in[6]  hold   72.480   75.676   3.196
shift_ff  scan_in[5]  hold   35.015   38.831   3.816
shift_ff  scan_in[1]  hold   13.675   17.291   3.616
shift_ff  scan_in[4]  hold   30.607   34.139   3.532
shift_ff  scan_in[7]  hold   75.308   78.088   2.780
shift_ff  scan_in[6]  hold   24.062   26.342   2.280
========  ==========  =====  =======  =======  ==========

3. Changes Since the First Record
=================================

3.1 Reset and scan inputs in functional mode
--------------------------------------------

The functional hand-off constraints of both views now set a false path from
``rst_core_n`` in place of the block's latency-free maximum delay, and a
false path from ``scan_in[*]``. The reasons are given in the Integration
Datasheet, section 5.1. The misses of ``rst_core_n`` (297.4 ps at SS) and
of ``scan_in`` in functional mode (186.5 ps setup, 6.0 ps hold) are gone,
since neither view times these ports there.

3.2 Hold of the AHB inputs
--------------------------

The AHB hold misses came from the router's timer, in which the model is
written. By default it times the inputs of a gate that carry one signal as
switching together, which shortens early delays, while OpenSTA and the
sign-off take them one by one. For ``ahb_haddr[10]`` at SS the worst hold
path runs through ``_078514_`` (AO32x1), whose A2 fall arc took 19.6 ps
there and 32.9 ps in OpenSTA. The same netlist, SPEF and constraints gave a
hold slack of 68.4 ps in the router's timer and 82.0 ps in OpenSTA, and the
model's 68.9 ps followed the former. With gate inputs timed one by one, the
router's timer gave 82.4 ps. The model writer's session now takes that
setting. The largest AHB hold differences, model less netlist, are given
below.

========  ==================  =================
Case      Before, ps          After, ps
========  ==================  =================
func_ss   -14.1               1.1
func_tt   -9.6                0.9
func_ff   -7.2                0.6
shift_ss  -14.5               1.3
shift_ff  -7.7                0.9
========  ==================  =================

4. Remaining Misses
===================

Two classes still miss.

* ``scan_in`` hold in shift mode, on 5 or 6 ports a case, with the model
  looser by up to 5.5 ps at SS and 3.8 ps at FF. This class was already in
  the first record and is on the unsafe side. Its cause was not looked for
  in this run. A top should time the scan inputs in shift mode with the
  netlist until it is found.
* ``pl_valid`` setup at SS, with the model 2.2 ps tighter, on the safe
  side. Its cause was not looked for either.

The tolerance was not changed.

The worst hold path of ``scan_in[5]`` in shift mode at SS was then read in
two scratch timer sessions of the same views (netlist 96.2 ps, model
101.7 ps). The model's input pin capacitance (12.60 fF) equals the total of
the netlist's port net, wire included, so the load is not the cause. The
difference lies in two parts. The driving cell's delay at the port reads
26.2 ps on the netlist's distributed wire and 21.3 ps on the model's lumped
pin, and the model's hold arc (230.1 ps) is 8.5 ps below what the netlist's
clock latency, hold time and data delay inside the block give (238.6 ps),
with the clock port's own delay 1.9 ps lower on the model. Which part of
the writer's arc leaves out that 8.5 ps was not found.

5. Clock-to-Output Derates
==========================

The model writer keeps the constraints' derates in the setup and hold arcs
of the inputs but leaves them out of the clock-to-output arcs. In the first
record, the unscaled func SS model gave output differences of 21.8 to
29.6 ps, and scaling each late table by 1.05 and each early table by 0.95,
the factors of the constraints, brought them within 0.7 ps. The input arcs
are not touched by the scaling.

6. Checks on Broken Inputs
==========================

Each check of the hand-off was run once on a broken input in a scratch
folder, with the outcomes below. The first five rows are those of the first
record.

===================  ==============================================  ============================================
Check                Damage                                          Outcome
===================  ==============================================  ============================================
constraints          ``pl_ready`` written as ``pl_redy``             Warning 366 while reading and one output
                                                                     without delay reported, exit 1
constraints          ``dac_level`` left out of the converter inputs  five inputs without delay reported, exit 1
LEF                  ``dac_level[0]`` moved from M4 to M5            the pin, its layer and edge named, exit 1
derate step          constraints with an early cell derate only      refused, exit 1
model comparison     the unscaled func SS model of section 5         139 misses, 104 of them on outputs, exit 1
top's exceptions     reset maximum delay deleted from a copy of the  "holds the reset exception 0 times", exit 1
                     block's functional constraints
unconstrained pins   a reset synchronizer D pin added to the func    check_setup fault reported, exit 1
                     SS netlist report
===================  ==============================================  ============================================

7. Open
=======

The model comparison fails on the misses of section 4, which stay listed.
The views were not timed at a chip top, and the GDS was not merged with
macro layouts, since the macros have no layout of their own.
