.. ============================================================================
.. start_rule.rst : bench runs on the 1.1 and 1.2 start rules
.. ============================================================================

======================================
Marietta-DMX Start Rule Bench Runs
======================================

1. Stop of Release 1.1
======================

In release 1.1 a band that was not playing started only together with every
other enabled band that was waiting. The runs ``ring_full`` and
``random_order`` send one band's symbols until its ring is full before
another band's first symbol. The request for a fifth slot then waits for a
reader that never starts, the mapper waits with it, and the other band's
first symbol stays in the payload FIFO behind it. ``pl_ready`` stays low and
no band plays.

``tests/run_bench.sh`` on the RTL of commit ``74fde40`` stopped both runs at
the 4,200-cycle bound of the testbench (Marietta-DMX Top-Level Verification,
section 3.1). The stop of ``ring_full`` printed the line below, with core
cycles counted from the first byte of the case.

.. code-block:: text

   ring_full: payload stopped, pl_ready low for 4201 core cycles from core cycle 1513 of the
   stream, with symbol 24 of 49 on offer and byte 1511 of 3136; symbols played, band 0 0, band 1 0

``random_equal`` sends a symbol of every band before any ring is full, so it
started and passed. ``random_mixed`` stopped at core cycle 3,335, with
symbol 32 of 131 on offer and 3,333 of 18,816 bytes taken.

2. Fix of Release 1.2
=====================

Release 1.2 also starts a waiting band whose ring is full, that is whose
cursor slot is closed (Marietta-DMX Specification, section 4.4.7). Such a
band can take no further symbol, so it starts alone. Its reader frees the
first slot once it has played it, the held request is granted, and the
mapper reaches the first symbols of the other bands, which then start by
the same rule. ``dmx_symbol_buffer`` gives ``ring_full`` and
``dmx_playback_control`` starts ``start_ready & ({4{all_ready}} |
ring_full)``. The change and its findings S1 to S11 are reviewed in
Marietta-DMX Design Review, section 4.

3. Results
==========

The results below are from ``tests/run_bench.sh`` on the 1.2 RTL of commit
``ea501d4``, with the start check of section 4, in Verilator 5.046 and in
the four-state simulator with seed 1, at a core period of 0.941176 ns. Both
simulators printed the same figures. All fourteen runs passed in Verilator,
``workload`` and ``mixed`` each at 2.0 samples per core cycle, in 2.8 s of
CPU time together.

The table below sets each case on the 1.1 RTL against the 1.2 RTL. A block
is one div4 cycle, four core cycles and one sample of every band. The
stream runs from the first valid pair until ``dac_valid`` falls after the
bands are disabled, so it ends with the zeros that each band sends after
its last symbol.

============  ===============================  ================  ===================  ==============
Case          Release 1.1                      1.2 symbols       1.2 UNDERRUNS        1.2 stream
============  ===============================  ================  ===================  ==============
ring_full     stopped at core cycle 1,513,     30, 19            26, 648              2,430 blocks,
              0 symbols played                                                        9,720 cycles
random_equal  passed, 40 symbols a band,       40, 40, 40, 40    386, 386, 386, 386   3,590 blocks,
              UNDERRUNS 386 a band                                                    14,360 cycles
random_mixed  stopped at core cycle 3,335,     66, 36, 19, 10    1,252, 1,292, 138,   6,536 blocks,
              0 symbols played                                   26                   26,144 cycles
============  ===============================  ================  ===================  ==============

Every symbol was placed in order and bit exact, UNDERRUNS of every band
equals its zeros after its start less the four of the stop, and DROPS and
PAYLOAD_ERRORS read zero. The longest time that ``pl_ready`` held a byte was
18 core cycles in ``ring_full``, 32 in ``random_equal`` and 1,193 in
``random_mixed``, against the bound of 4,200.

The starts below show the new rule at work. The schedule model gives them
in div4 cycles from the enable, and its lines are printed by
``model/generate_cases.py`` in the bench script's ``cases.log``. The
testbench gives them in blocks from the first valid pair, with the symbols
of the band that the source had sent when the block left the ports.

============  ====  ===============================  ==============================
Case          Band  Model start (full ring)          Bench start block (sent)
============  ====  ===============================  ==============================
ring_full     0     197 (yes)                        0 (12)
ring_full     1     453                              258 (10)
random_mixed  0     629 (yes)                        0 (12)
random_mixed  1     681 (yes)                        56 (10)
random_mixed  2     1,849                            1,226 (4)
random_mixed  3     1,849                            1,226 (3)
============  ====  ===============================  ==============================

The model places the later starts 256, 52 and 1,220 div4 cycles after the
first, and the RTL 258, 56 and 1,226. Bands 2 and 3 of ``random_mixed``
start together, as the common start of the bands still waiting requires.
The four bands of ``random_equal`` start in one block, as on 1.1.

4. Checks Added
===============

The tracker now checks the start rule. A band that starts while another
enabled band still waits must have been sent at least the symbols that fill
its ring (11, 10, 7 and 4 at 64 to 512 points). The count is taken when the
block leaves the ports, after the start, so the check cannot fail on a
correct start. On a scratch copy of the 1.2 RTL with ``ring_full`` held at
1 in ``dmx_playback_control``, so that every band started as soon as it had
a ready slot, ``random_order`` failed with the line below. Nine of the twelve
runs of fixed-pair cases failed there on their exact comparisons, and
``ring_full`` passed, because its band 0 fills its ring before its first
symbol is ready.

.. code-block:: text

   random_equal: band 3 starts alone at block 0 with 5 symbols sent, fewer than the 11 that
   fill its ring, while bands 0111 wait

The sign-off fault ``tests/faults/full_ring_start_removed.patch`` puts the
1.1 start back. Sign-off's fault check (``--only faults``) caught it in the
bench entry ``mixed,ring_full,random_order`` with the stop of section 1,
word for word, and passed both of its faults.

5. Function Checks
==================

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``)
passed on this RTL. The figures are given below.

=============================  ================================
Figure                         Value
=============================  ================================
Bench entries                  17 of 17 items passed
Line coverage                  99.8 % (1,333 of 1,336)
Branch coverage                98.0 % (627 of 640)
Mutants caught, all modules    28 of 30, 1 replaced as proved
Mutants caught, control logic  20 of 20, 5 replaced as proved
=============================  ================================

The two survivors are the ones argued unreachable in Marietta-DMX Top-Level
Verification, section 8, and their modules are unchanged. The default draw
places no mutant in the full-ring start.

6. Not Run
==========

The bench runs at core periods of 0.93 and 0.95 ns, the start-state runs
(``make start-states``) and the netlist runs of the 1.2 layout were not
made. The four-state simulator ran ``ring_full`` and ``random_order`` only.
No case enables a band after others are playing while a ring is full, and
no case enables a band that is never sent a symbol (finding S4). The start
check sees a band that starts too early, but a common start that comes
later than the rule allows is seen only by the other runs' exact
comparisons.
