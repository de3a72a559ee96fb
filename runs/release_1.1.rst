.. ============================================================================
.. release_1.1.rst : the 1.1 ECO and its sign-off runs
.. ============================================================================

===================================
Release 1.1: ECO and Sign-off Runs
===================================

1. Change
=========

Release 1.1 changes one rule of the symbol buffers, when a band's open slot
closes (Marietta-DMX Specification, sections 4.4.3 and 4.4.10), so that every
mix of band sizes from 64 to 512 points is served (runs/mixed_sizes.rst).
The change is a functional ECO on the routed database of release 1.0. The
1.0 RTL and layout scripts are unchanged, so ``make`` still rebuilds the 1.0
database exactly, and the change reaches the layout as below.

* ``eco/ring_close_rule.patch`` holds the RTL change of
  ``dmx_symbol_buffer``. ``make eco1-rtl`` applies it without fuzz to a copy
  in build/eco1/src, and ``make eco1-synth`` synthesizes the copy with the
  1.0 script.
* ``flow/eco1.tcl`` reads the 1.0 final database and the new netlist, finds
  the registers of the changed module's instances whose fan-in cone differs
  in structure from both the database and the 1.0 netlist, and the new
  registers, copies their cones into the database (new cells and nets carry
  the prefix ``eco1_``), sweeps the gates that drive nothing, repairs slew
  and capacitance, legalizes only the new and resized cells, and reroutes the
  touched nets incrementally. The 1.0 finish script then fills, checks and
  extracts it.
* ``signoff/marietta_dmx_eco1.toml`` includes the same locked limits and
  holds the settings of 1.0, the patched RTL (eco/design_eco1.json, whose
  bench adds the ``mixed`` run), a ``[frozen]`` table with the 1.0 final DEF
  as start that keeps pins, pin order, outline and clock tree (the 200 new
  flops excepted), goals for the cells added and nets rerouted, and a fault
  that puts the 1.0 rule back into the patched copy.

The ECO figures of the build below, as sign-off's frozen check and
``eco1.rpt`` give them, follow.

=======================================  ===========  ======================
Figure                                   Value        Goal
=======================================  ===========  ======================
Registers compared in the module         932          -
Registers changed, added                 736, 200     -
Cells added                              4,431        at most 5,840
Cells removed, resized, moved            3,412, 97, 3 -
Nets rerouted                            11,506       at most 15,200
Synthesized cells of the patched RTL     53,884       100,000 (limit)
=======================================  ===========  ======================

The ECO is far larger than the RTL change, because synthesis of the patched
module restructured logic that the change does not touch, and 736 of its 932
registers then have cones that differ in structure. A further 4,156
registers outside the module differ in structure too. The ECO leaves them
as they are, and the equivalence proof covers them. The goals are the cone
size of the four symbol buffers in the patched netlist (5,362 cells) with
the 200 flops and 5% for repair, and 2.6 nets for each added cell as the
first build gave.

2. Runs
=======

2.1 eco1a: whole sign-off of the 1.1 configuration
--------------------------------------------------

``make eco1 eco1-gds eco1-picture`` on the 1.0 build folder of commit
``334389d`` made the ECO layout (byte for byte the DEF of a first build in
another folder, SHA-256 ``22045c9e17e5``) in about three minutes.
``signoff run signoff/marietta_dmx_eco1.toml --record`` then ended as
below after 23.6 minutes, and its figures were committed to runs/signoff.csv.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 246 s
           note: clock_tree: frozen.except allows 200 changes
   PASS  bench        17 of 17 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  slack        45 of 45 items passed, 382 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 63 s
   SIGNOFF PASS marietta_dmx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The fault was caught by the mixed-size run (``BENCH FAIL mixed:
mixed_64_512: 19486 mismatches in 21600 pairs``). The worst setup slack is
+43.2 ps at SS (1.0: +44.7) and the worst hold +7.8 ps in shift mode at FF
(1.0: +7.9). The clock slew at TT reached 59.1 ps against the limit of 60 ps
at a new ``slot_samples`` flop. The rtl check proved 11,457 of 12,714
registers and rests the rest on 64 random runs of 20,000 cycles with no
difference. Mutants: 28 of 30 and 20 of 20 caught. Power 108.6 mW and IR
drop 2.47% are estimates, because the macros' power is their stated figure.

The hand-off views of the ECO layout (``make eco1-handoff-check``) miss the
netlist on one port check, ``pl_valid`` setup at func SS by 2.5 ps on the
safe side, the same miss and cause as the 1.0 views (signoff/pending). The
1.1 LEF equals the 1.0 LEF in outline and in all 153 pins and 176 pin
shapes (``make eco1-lef-compare``).

2.2 rel1.1: make release on a clean clone
-----------------------------------------

Commit ``fdaff71`` was cloned beside the locked limits, with an empty HOME
and an empty build folder, and ``make -j4 release THREADS=8`` ran in 59.5
minutes with exit 0. It rebuilt the 1.0 layout byte for byte (final DEF
``b926355d4190``, as release 1.0), applied the ECO with the same result as
eco1a (DEF ``22045c9e17e5``), wrote the views of both levels, ran the whole
sign-off of each configuration with the release bars one after the other,
and then the own checks of both. The continuous integration run of the same
commit (``.ci/run`` on another clean clone, empty HOME) passed in 11.9
minutes alongside, with the function checks of both configurations.

.. code-block:: text

   SIGNOFF PASS marietta_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS marietta_dmx_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   clock_report: all targets met at the slow corner
   clock_report: all targets met at the fast corner
   crossing_limit: every crossing within 40 ps
   vt_share: pass, SLVT 3.0% of cells, limit 35%
   scan: PASS, 7299 bits compared
   reset: PASS, 494 samples known
   PASS workload         11.9 s  FIGURE samples_per_cycle 2.0000
   handoff_check: 1 port checks miss the netlist by more than 2.0 ps and 1.0%
   handoff-check: the miss stands in signoff/pending
   eco1-handoff-check: the miss stands in signoff/pending
   lef-compare: PASS, size 269.784 BY 170.64, 153 pins and 176 shapes equal

The check lines above are those of the ECO layout (``make eco1-checks``). The
1.0 layout passed the same checks, with SLVT at 2.9% and utilization 52.4%.
Both record checks found every main figure within 2% of runs/signoff.csv,
so the figures of eco1a and full5 stand for the release. The one miss of the
model checks of each level, ``pl_valid`` setup at func SS, 2.5 ps tighter in
the model than in the netlist, stands in signoff/pending with its cause.

Own checks of the 1.1 layout, in ps at SS unless marked, are given below.

==========================================  ===========  ===========
Figure                                      1.1          1.0 (full5)
==========================================  ===========  ===========
Insertion, clk_core (latest register)       346.2        341.7
Insertion, clk_div2 and clk_div4            360.7, 355.4 360.7, 346.9
Largest skew within a domain                25.1         23.1
Worst crossing mismatch, SS and FF          19.3, 14.0   21.2, 10.5
SLVT share                                  3.0%         2.9%
Scan flops on the eight chains              12,709       12,509
==========================================  ===========  ===========

3. Paths of the 1.1 Layout
==========================

``make path-record RUN=rel1.1 PATHS_LAYOUT=build/eco1/final`` wrote
runs/paths_rel1.1.rst in both modes. The functional paths are those of 1.0
within a few picoseconds. In scan shift the worst hold at FF is 11.6 ps, on
a chain link from a band clip's output flop to a symbol buffer flop of
another clock branch, and every one of the 12,709 scan flops lies once on
the eight traced chains. The sign-off timer's worst shift hold at FF is
7.8 ps, on another path, and the two timers are not reconciled here.
