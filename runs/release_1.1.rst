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
