.. ============================================================================
.. release.rst : content and known limits of release 1.0
.. ============================================================================

==============================
Marietta-DMX Release 1.0
==============================

1. Release
==========

Release 1.0 of Marietta-DMX is the flat ASAP7 block ``marietta_dmx`` of run
full5: the frozen RTL of commit ``93469dc``, laid out by the flow of commit
``3d7edda`` on a core of 265.464 by 166.320 um (die 46,036 um2) with 22
macros, three related clocks from one root and eight scan chains. The
release is signed off by ``make release`` on a clean clone, which rebuilds
the layout from the RTL, writes the hand-off views and runs the whole
sign-off with its release bars, then the project's own checks. The run
table (Marietta-DMX Runs, section 1) names the commit and the run of the
release.

2. Content
==========

The release holds the items below. The views are built from the checkout
by ``make handoff`` and are not committed.

==========================  ==========================================================
Item                        Where
==========================  ==========================================================
RTL                         rtl/, one module per file, macros behind wrappers
Reference model and cases   model/, tests/cases/ (generated)
Testbench                   tb/, tests/ (unit, scan, reset, start-state runs)
Constraints                 constraints/ (functional and shift modes)
Flow                        flow/, scripts/, tools/ (synthesis to GDS, own checks)
Sign-off configuration      signoff/ (locked limits and the project's settings)
Specification and notes     doc/ (specification, interface, floorplan, verification,
                            design review, integration notes, this page)
Run records                 runs/ (run table, sign-off, clock balance, routed paths,
                            hand-off models)
Hand-off views              build/handoff: GDS, LEF, netlist, SPEF, constraints of
                            both modes, Liberty models, manifest
==========================  ==========================================================

3. Signed-off Figures
=====================

The figures of run full5 are given below. The release run on a clean clone
repeats them, and its record is given in the run table.

=====================================  ===========================  ==========
Figure                                 Value                        Limit
=====================================  ===========================  ==========
Setup slack, both modes, SS to FF      +44.7 ps (func, SS)          >= 0
Hold slack, both modes, SS to FF       +7.9 ps (shift, FF)          >= 0
Insertion delay, clk_core / divided    341.7 / 360.7 ps (SS)        350 / 420
Skew within a domain                   23.1 ps (clk_div2, SS)       80 ps
Crossing arrival mismatch              21.2 ps (SS), 10.5 ps (FF)   50 ps
Die area                               46,036 um2                   46,036 um2
Static IR drop                         2.47%                        3%
Power on the sustained workload        108.5 mW                     -
Converter samples per core cycle       2.0                          2.0
=====================================  ===========================  ==========

4. Estimates
============

The macros have typical-only timing views, so every path into or out of a
macro is timed on that view with a 10% derate at every corner, and the
slack of those paths is an estimate. The macro power is the stated 2.5 mW
for each fakeram_256x64 and 1.5 mW for each register file, 89.4 mW of the
108.5 mW, so power and IR drop are estimates too. The macros have no layout,
so their cells in the GDS are empty and the top merges their layouts.

5. Known Limitations
====================

The limitations below are known at release. Each is described further in
the document or record given with it.

* The cell count is 52,942 after synthesis, 6% over the planned 50,000 at
  the smallest accepted FILTER_TAPS of 3, because the IFFT and the symbol
  buffers came out larger than planned (runs/synthesis_counts.rst).
* Sign-off's DRC deck runs on 98 of the die's 486 windows, and the kit has
  no LVS deck, so LVS traces metal and vias to the cell pins without
  extracting devices.
* The RTL-to-netlist check of sign-off rests 1,036 of 39,518 compare points
  on 20,000 random cycles rather than a proof, and compares with
  ``scan_en`` at 0 only. The project's equivalence proof runs with the
  control rule off, so clock glitches and crossings are not judged by it.
* Two mutants of the all-modules draw survive and are argued unreachable
  (Marietta-DMX Verification Plan, section 8).
* A netlist with one XOR2 of band 3's clip excess logic turned into an
  XNOR2 passed all eleven bench runs, and the reason was not analysed
  (Marietta-DMX Verification Plan, section 9.2).
* Verilator starts 73 registers that drive module outputs at zero whatever
  start is asked for, so only the simulator's start-state runs cover them
  (section 10 of the same plan). The simulator's two-state start option is
  marked as a trial by the tool.
* A 64-point band mixed with a 512-point band ran dry in trials, and the
  specification states no rate for such a mix, so no run covers it. The
  bench does not toggle ``scan_clk`` or exercise the test mode, which the
  scan shift simulation of the netlist covers instead.
* The hand-off Liberty models do not carry the divided clocks as
  generated-clock groups, which the model writers cannot write. They are
  defined in the hand-off constraints of the netlist. No view models
  shift-mode capture, and the views have not been timed at a chip top.
* ``make handoff-check`` fails on 12 port checks of the models against the
  netlist (record Hand-off Models Against the Netlist). In shift mode the
  models' hold checks of ``scan_in`` are up to 5.5 ps looser than the
  netlist's, on the unsafe side, and the cause was not found, so the top
  must time the scan inputs in shift mode with the netlist. The setup check
  of ``pl_valid`` at SS is 2.2 ps tighter. In functional mode the top's
  constraints leave ``rst_core_n`` and ``scan_in`` untimed, with the reasons
  given in the integration notes, section 5.1.
* The layout stages time gate inputs that carry one signal as switching
  together, the router's default, which shortens early delays against the
  sign-off timer. Hold repair in the flow is therefore a few picoseconds
  optimistic, and the sign-off run is the judge of hold.
* One macro clock group (the IFFT line memories of stage 2) found no tree
  net whose arrival suits it at both corners and stays 20.9 ps from the
  middle of its partners at FF (runs/clock_balance.rst). The check before
  routing holds the crossings only, because estimated clock wires read
  about 20 ps of insertion delay over the routed ones.
* The host and reset paths into ``u_core_port`` carry up to 13 hold
  buffers, which cost about 250 ps of setup on those paths. They keep
  190 ps or more, and trimming them is left open (runs/paths_full5.rst).
* The routed path record covers the functional mode, setup at SS and hold
  at FF, and selects crossing classes by instance names.
