.. ============================================================================
.. reset_port.rst : bench runs of the payload port hold on 1.2 and 1.3
.. ============================================================================

==========================================
Marietta-DMX Payload Port Reset Bench Runs
==========================================

1. Drop Window of Release 1.2
=============================

In release 1.2 ``pl_ready`` rises two core cycles after the core reset ends,
while the band enables in the shadows of the core port are still 0. They
are loaded by the configuration copy that follows the reset, which starts
only once the ``hclk`` side has seen the core out of reset and then passes
a synchronizer into the div4 domain. A symbol whose start the mapper meets
before that copy finds its band disabled and is dropped whole and counted
in DROPS (design review, S11).

``reset_payload`` plays ``qpsk64`` in mid-traffic, applies ``rst_core_n``
alone and has the source offer ``qpsk64`` again from the first core cycle
after the release, without reading STATUS. It does so eight times, with
resets of 16 to 23 core cycles, so that the release meets ``hclk`` in
several phases. On the 1.2 RTL (``rtl/``, last changed in commit
``ea501d4``, in the work tree of commit ``1f2306c``) ``pl_ready`` rose 8.2
to 12.2 ns before the earliest time at which the copy could load
(Marietta-DMX Top-Level Verification, section 3.2) after all eight resets.
After three of them the first symbol of the stream, a symbol of band 0, was
dropped, and the run failed as below.

.. code-block:: text

   reset_payload, core reset of 17 cycles: symbols taken of bands 0 to 3 when STATUS.copy_pending read 0: 3 1 0 0
   check failed at 38399.737 ns: reset_payload, core reset of 17 cycles: DROPS of band 0 is 1, expected 0
   reset_payload, core reset of 17 cycles: DROPS of bands 0 to 3: 1 0 0 0
   check failed at 38515.737 ns: reset_payload, core reset of 17 cycles: 4941 mismatches in 6880 pairs,
   first at pair 0 (31893.313 ns): dac_sample0 ff dac_sample1 ff, expected 00 00

After the other five resets the mapper had not yet started the first symbol
when the copy arrived, so nothing was lost and only the check on the rise
of ``pl_ready`` failed. The results in Verilator are given below. The
four-state simulator with seed 1 dropped the same symbol after the resets
of 18 and 22 cycles only, so whether a symbol is lost turns on a fraction
of a core cycle in the phase of the release.

=============  ==================  =============  =====================
Reset length   ``pl_ready`` early  DROPS, bands   Pairs wrong of 6,880
(core cycles)  by (ns)             0 to 3
=============  ==================  =============  =====================
16             10.8                0 0 0 0        0
17             9.5                 1 0 0 0        4,941 from pair 0
18             8.9                 1 0 0 0        4,941 from pair 0
19             12.0                0 0 0 0        0
20             10.5                0 0 0 0        0
21             10.4                0 0 0 0        0
22             9.3                 1 0 0 0        4,941 from pair 0
23             8.2                 0 0 0 0        0
=============  ==================  =============  =====================

2. Port Hold of Release 1.3
===========================

Release 1.3 (``eco/port_hold.patch``, applied by ``make eco2-rtl`` to a
copy in ``build/eco2/src/rtl``) adds ``port_closed`` to the core port. It
is set by the div4 reset and cleared by the copy in the div4 cycle that
loads the shadows, and ``pl_ready`` is registered from the FIFO room flag
and its inverse. Every symbol that the port takes after a core reset
therefore meets the band enables of the first copy after it.

On the patched copy ``reset_payload`` passed. After each of the eight
resets all 6,880 pairs were exact, DROPS of every band read 0 and
UNDERRUNS 0, and ``pl_ready`` rose 6.3 to 12.5 ns after the earliest bound
and 15.2 to 30.9 ns before STATUS.copy_pending read 0.

3. Results
==========

The runs below were made with ``tests/run_bench.sh`` in Verilator 5.046 at
0.941176 ns, with ``BENCH_RTL`` naming the 1.2 RTL (``rtl``) or the patched
copy (``build/eco2/src/rtl``, made by ``make eco2-rtl`` from
the patch of commit ``1f2306c``). The times are CPU seconds of the one run,
on a machine shared with other jobs. In the four-state simulator with seed
1 the three runs gave the same verdicts on both RTLs.

=============  =====================================  ======  ===========  ======
Run            1.2 RTL                                Time    1.3 RTL      Time
=============  =====================================  ======  ===========  ======
reset_payload  fail, 1 symbol of band 0 dropped       0.63 s  pass         0.35 s
               after 3 of 8 resets, ``pl_ready``
               early after all 8
reset_cases    fail, ``pl_ready`` early in every      0.73 s  pass         0.42 s
               case, 156 bytes taken with
               ``hresetn`` low
silent_band    pass                                   0.05 s  pass         0.05 s
=============  =====================================  ======  ===========  ======

The cases of ``reset_cases`` behaved as follows. Each offers ``restart``
(four symbols of band 1) or ``qpsk64`` from the first core cycle after the
core reset.

=======================================  ========================================  =====================================
Case                                     1.2 RTL                                   1.3 RTL
=======================================  ========================================  =====================================
both resets together in traffic          ``pl_ready`` 50.8 ns early, DROPS 4 of    port opens on the copy of the reset
                                         band 1 as on 1.3                          values, 4 symbols dropped and
                                                                                   counted, ``restart`` then exact
``hresetn`` held low across a core       ``pl_ready`` 1,940 ns early and 156       closed while ``hresetn`` is low,
reset                                    bytes taken with ``hresetn`` low,         opens on its copy, DROPS 4 of band
                                         DROPS 4 as on 1.3                         1, ``restart`` then exact
BAND_ENABLE written in a core reset of   ``pl_ready`` 9.9 ns early, stream exact   stream exact, DROPS 0
200 cycles                               and DROPS 0
core reset of 16 cycles 0 to 11          ``pl_ready`` 11.3 to 12.2 ns early,       streams exact, DROPS 0
``hclk`` cycles into a write             streams exact
core reset of 4 cycles 2 to 11 ``hclk``  ``pl_ready`` 6.6 to 11.4 ns early,        streams exact, DROPS 0, port opens
cycles into a write, second write in     streams exact                             after the second write
the reset
BAND_ENABLE = 0 written in the reset     ``pl_ready`` 9.7 ns early, DROPS 4 as     port opens on the copy, 4 symbols
                                         on 1.3                                    dropped and counted, no output
=======================================  ========================================  =====================================

On 1.2 every case therefore fails on the rise of ``pl_ready``, and the case
with ``hresetn`` held low also lets bytes in while the AHB side is in
reset. Symbols were lost only in ``reset_payload``, because the window
closes before the mapper starts the first symbol in most phases, and the
symbols of the cases with every band disabled are dropped on both RTLs.

A scratch copy of the testbench that prints signals of the block (not kept)
showed where the resets of the cut-copy cases fell on 1.3. With 16 cycles,
offsets 3 and 4 cut the copy before its load, offset 5 after the load
before the acknowledge was seen, and offsets 6 to 10 in the end of the
handshake. With 4 cycles the same held for offsets 3 to 10. In every case
the div4 clock stood still while ``rst_core_n`` was low, the request had
fallen before the div4 side left its reset, and the port opened on a copy
requested after the reset. A sweep of the 4-cycle case over offsets 2 to 7
and 16 start delays of one core cycle each (96 resets) gave the same, with
every stream exact. In the trace read closely (4 cycles, offset 3) the
request fell 4.3 ns, about one div4 period, before the div4 side left its
reset.

4. Silent Band and Common Start
===============================

``silent_band`` enables bands 0, 1 and 2 at 64 points and sends 16 symbols
each of bands 0 and 1, in turn, and none of band 2 (design review, S4). On
both RTLs band 0 started alone at block 0 and band 1 at block 20, each with
14 symbols sent, every symbol of both was placed, UNDERRUNS matched the
zeros (46 and 26), band 2 read UNDERRUNS 0, and the port never held a byte.
The schedule model gives the starts at div4 cycles 377 and 395, both on a
full ring.

The band tracker now also checks that a full-ring start leaves waiting at
least one band without a ready slot (Marietta-DMX Top-Level Verification,
section 3.1). ``ring_full``, ``random_order`` and ``silent_band`` passed it
on both RTLs, with the start blocks of the verification document
unchanged. On a scratch copy of the 1.2 RTL whose ``dmx_playback_control``
starts a waiting band only on a full ring once any band plays
(``start_ready & ({4{all_ready & ~|playing_early}} | ring_full)``), band 3
of ``random_mixed`` started alone at block 1,486 and band 2 at block 2,302.
The bench of commit ``1f2306c`` passed ``random_order`` on that copy,
because each band that started alone had been sent the symbols that fill
its ring. With the new check the run failed at the first of the two starts.

.. code-block:: text

   check failed at 89971.362 ns: random_mixed: bands 0100 wait at block 1486, where bands 1000 start
   on a full ring, though each was sent its first symbol early enough to have a ready slot

On a second copy that starts a ready band at once whenever a band plays,
band 2 of ``random_mixed`` started alone at block 3 with 2 symbols sent, and
the older full-ring check failed ``random_order`` on both benches.

5. Fault of the Change
======================

The hunk of ``eco/port_hold.patch`` that gates ``pl_ready`` in
``dmx_ingress`` was reversed on a copy of the patched RTL, as below, and
``reset_payload`` failed on it exactly as on the 1.2 RTL (same times, DROPS
and pairs).

.. code-block:: text

   make eco2-rtl
   cp -r build/eco2/src/rtl build/fault/
   # third hunk of the dmx_ingress.sv section of eco/port_hold.patch
   cd build/fault && patch -p1 -R --fuzz=0 --batch < ingress_hunk.patch
   BENCH_BUILD=build/fault_bench BENCH_RTL=build/fault/rtl sh tests/run_bench.sh reset_payload
   FAIL reset_payload   0.34 s  BENCH FAIL reset_payload: reset_payload, core reset of 16 cycles: pl_ready rose
   at 18812.472 ns, before the copy after the reset could load (18823.266 ns)

6. Not Checked
==============

The bounds on the rise of ``pl_ready`` come from the ``hclk`` side and left
5 to 12 ns of slack on 1.3, so a port that opened a few core cycles early
would pass. The RTL runs have no metastable synchronizer stage, so a core
reset of the minimum length whose release comes a full ``hclk`` cycle later
against the request than in the sweep of section 3 was not seen. A second
core reset before the first copy and ``hresetn`` asserted between a core
reset and its copy were not run. None of the runs was made on a netlist.
