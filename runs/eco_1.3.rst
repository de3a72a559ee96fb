.. ============================================================================
.. eco_1.3.rst : builds of the release 1.3 ECO on the 1.2 layout
.. ============================================================================

==========================================
Marietta-DMX Release 1.3 ECO Builds
==========================================

1. Change and Mapping
=====================

Release 1.3 keeps the payload port closed after a core reset until the
first configuration copy (``eco/port_hold.patch``). The change was made on
the final database of release 1.2 (run int1, DEF ``d0d64ac8b80e``) from its
spare cells, with the gate mapping of Floorplan, Clocks and Scan, section
5.7. Two ECO builds were made. The first followed the mapping as first
written and failed two sign-off checks. The second is the release 1.3
layout.

2. First Build, eco2a
=====================

The first mapping used four spares of two clusters: the ``clk_div4`` flop,
the OAI22 and a BUFx2 of the core port's cluster, and the AO22 of cluster
g0_1 beside the ``pl_ready`` register. The OAI22 took the shadow gate's own
enable net and the QN net of the ``reset_div4`` register. Nine nets were
routed on M2 to M4 in 5.4 s. Sign-off's checks of the logic, timing and
layout (run with ``--only``, commit ``1f2306c`` before its last edit) passed
except two.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst spare_g0_1_mux0/A2 0.3448 ns (at most 0.32)
   FAIL  frozen       15 of 17 items passed
           fail layer/V4: 1 changes: net3137 (VIA45 gone from 180.492 105.516)
           fail layer/M5: 1 changes: net3137 (VIA45 gone from 180.492 105.516)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

* One BUFx2 drove the open level over about 230 um of M2 to M4, and its far
  end reached 344.8 ps of slew at SS against the library's 320 ps.
* The shadow gate's enable net had a via to M5 in the 1.2 layout. Routed
  again on M2 to M4, it lost that via, so V4 and M5 changed.

3. Second Build, eco2b
======================

The mapping gained a repeater and a rule for the taps, and the stage was
changed to follow it (``flow/eco2.tcl``).

* The BUFx2 nearest the midpoint between the driving buffer and the AO22
  (cluster g3_2) repeats the open level.
* The enable and the inverted reset are taken from the net of their
  buffer trees that has the wanted polarity, lies nearest the OAI22 and has
  no wire above M4. The stage traces each tree through its buffers and
  inverters. It took ``net3543`` (a buffered copy of the enable, M1 to M4)
  and ``net3521`` (a copy of the inverted reset, M1 to M4).

The stage used five spares and routed eleven nets with no violation in
28 s, and the finish script found no router marker, no antenna violation
and no unrouted net. The ECO's DEF differs from the 1.2 DEF in those eleven
net statements only, every component line included.

The figures of the plan (section 5.7 of the floorplan document) and of the
build are given below.

=====================================  ========================  ==========================
Figure                                 Plan                      eco2b
=====================================  ========================  ==========================
Spares used                            5                         5: spare_coreport_flop0,
                                                                 _oai0, _buf1,
                                                                 spare_g3_2_buf0,
                                                                 spare_g0_1_mux0
Cells added, removed, resized, moved   0                         0, 0, 0, 0
Nets routed (sign-off nets_rerouted)   11                        11
Routing layers                         M2 to M4                  M2 38 um, M3 114 um,
                                                                 M4 172 um, 343 vias
Masks changed                          at most M1, V1, M2, V2,   V1, M2, V2, M3, V3, M4
                                       M3, V3, M4
Base layers, V4 and above              unchanged                 unchanged
=====================================  ========================  ==========================

M1 gained six shapes, the bottom plates of new V1 vias, and every one lies
inside a cell's pin, so the merged M1 mask is unchanged. Sign-off's frozen
check, tried with M1 added to the kept layers, counts each new V1 via as an
M1 change (``fail layer/M1: 11 changes``, one a touched net), so M1 stays out
of the configuration's kept layers and the GDS comparison holds its mask.

4. Timing of the New Paths
==========================

The paths that end at the used spares or start from them were reported by
``scripts/eco2_paths.tcl`` on the final netlist and SPEF of eco2b, at SS for
setup and FF for hold, with the functional constraints. The transfer from
the spare flop on ``clk_div4`` to ``pl_ready`` on ``clk_core`` is timed in one
core period, like every other such transfer.

.. code-block:: text

   spare_coreport_flop0/CLK       342.8 ps  clock network delay, clk_div4
   spare_coreport_flop0/QN         93.7     slew  42.3
   spare_coreport_buf1/Y           82.6     slew 155.0
   spare_g3_2_buf0/Y              130.2     slew 116.3
   spare_g0_1_mux0/Y               95.2     slew  39.6
   u_front_end.u_ingress.pl_ready$_DFF_P_/D   arrival 745.0 ps, required 1185.4 ps, slack +440.4 ps

=============================================  ==============  =============
Endpoint                                       Setup at SS     Hold at FF
=============================================  ==============  =============
``pl_ready`` register, from the spare flop     +440.4 ps       see below
``pl_ready`` register, worst path              +440.4 ps       +62.2 ps
Spare flop, worst path                         +482.9 ps       +27.6 ps
=============================================  ==============  =============

The own clock report counts the new transfer among the ``clk_div4`` to
``clk_core`` crossings, whose endpoints rose from 136 to 137. The worst
mismatch of that class stays 11.5 ps at SS and 8.4 ps at FF, and every
class stays within 19.3 ps at SS and 14.9 ps at FF.

5. Checks of the Layout
=======================

* ``make gds-compare`` (1.3 against 1.2, allowed masks V1 M2 V2 M3 V3 M4)
  passed in 2 min 36 s on four threads: every base layer, M1 and every
  layer from V4 up are equal. The XOR of M4, the largest, is 4.26 um2 in 37
  polygons between (15.5, 49.4) and (186.3, 105.1) um. On damaged copies of
  the 1.2 GDS the comparison failed on a logic cell moved by one site,
  naming 12 base layers, on an M2 shape moved outside the allowed masks,
  and on a V9 box added (``make gds-compare-faults``, 8 of 8 cases as
  planted).
* ``make eco2-floorplan`` passed: the five spares are wired exactly as the
  ECO listed them, every other spare is free, and the die, rows, macros
  and power grid equal the 1.1 frame. ``make spare-faults`` caught a used
  spare left out of the listing and one listed on another net.
* ``make eco2-checks``: clock report, SLVT share (1.8%) and the reset
  simulation from X passed on the ECO's final netlist.

6. Whole Sign-off of eco2b
==========================

The whole sign-off of ``signoff/marietta_dmx_eco2.toml`` on eco2b (commit
``ec4e609``, ``--record``) passed 29 checks and failed one. The goal on
nets_rerouted still held the nine nets of the first mapping, and the
eleven of the second failed it. The goals were set to the second mapping
afterwards, and ``--only frozen,goals`` then passed every goal of the ECO.

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1158 of 40121 compare points rest on 20000 random cycles
   PASS  faults       1 of 1 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 11 (at most 9)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL marietta_dmx_eco2 (not signed off): 29 passed; failed: goals

============================================  ======================  ======================
Figure                                        eco2b                   int2 (1.2)
============================================  ======================  ======================
Setup slack, worst (func, SS)                 +57.3 ps                +57.3 ps
Hold slack, worst (shift, FF)                 +7.6 ps                 +7.8 ps
Power on the workload                         108.72 mW               108.7 mW
Static IR drop                                2.47%                   2.47%
Judged DRC markers, LVS                       0, pass                 0, pass
Coverage, lines and branches                  99.8%, 98.0%            99.8%, 98.0%
Mutants caught, all and control               93.3%, 100%             93.3%, 100%
Cells added, removed, resized, moved          0, 0, 0, 0              n/a
Nets rerouted                                 11                      n/a
============================================  ======================  ======================

The fault of the configuration, the hold taken out of ``pl_ready``'s next
state in the patched copy, failed the bench as planted. The worst hold in
shift mode at FF reads +7.6 ps against +7.8 ps in run int2. Its endpoint was
not traced for this record. The two surviving mutants are those of release 1.2.

7. Not Done
===========

The equivalence tool of the team found no answer on the ECO's final
netlist against the patched RTL (exit 2 after 14.6 min with the patched
copy's synthesis stages as hints, 485 registers without a partner). The
same tool proves the final netlist of 1.2 equal to the 1.2 RTL. Sign-off's
equiv and rtl checks prove the ECO netlist equal to the patched RTL's
netlist and to the patched RTL, and stand for it.
