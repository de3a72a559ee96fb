.. ============================================================================
.. simulator_offsets.rst : drive offsets of the four-state bench runs
.. ============================================================================

================================================
Marietta-DMX Drive Offsets of the Simulator Runs
================================================

1. Cause and Fix
================

The payload source changes its outputs 0.1 ns after each rising edge of
``clk_core`` and the AHB master 0.4 ns after each rising edge of ``hclk``
(``DRIVE_NS`` of each component), so that no input changes with the block's
clocks, which pass through the test clock multiplexers. Only the top file
of the testbench sets a time unit (1 ns with 1 ps precision). The
components, the RTL and the cell and macro models set none.

The four-state runs of tests/run_bench.sh and tests/power listed the
testbench after every other file. The simulator gives a module that is
compiled ahead of any time unit 1 ns with 1 ns precision, so the delays of
0.1 and 0.4 ns in the components were rounded to 0, and their inputs
changed in the time step of the clock edge. The bench still passed in
every run. The Verilator build of the bench script is given 1 ns with 1 ps
precision for files without a time unit, so its runs were not affected,
and the host crossing runs already list their own tops first.

The file list of the testbench is now written by tests/bench_files.sh for
tests/run_bench.sh (Verilator and the simulator), tests/power/run.sh,
tests/power/gates.sh and the drive offset runs. It lists the top file of
the testbench first, so its time unit holds for every file after it. The
start-state runs reuse the list of the bench script and take the new order
as well. ``BENCH_ORDER=testbench-last`` brings back the old order for the
fault run. The simulation script of the bench runs now also pins the
simulator's threads to ``SIM_THREADS`` (4 by default), as the other
simulation scripts do.

The case comparison of tests/run_bench.sh failed on main when these runs
were made, because tests/cases has held the frame reference
``marietta_dmx_rel1.6.frame`` since release 1.6 and the generator does not
write it. The comparison now leaves that file out, as it leaves out the
subfolders. Run by hand on a scratch copy of the generated cases with one
line added to ``qpsk64.expect``, the comparison still reported that file.

2. Check
========

``make drive-offsets`` compiles the probe tests/drive_offsets/drive_offsets.sv
beside the unchanged testbench and runs every run of the bench script's
default list at 0.941176 ns. The probe reads both stated offsets from the
testbench and places each change against the last rising edge of its
clock, within 0.5 ps. The two groups below are judged.

=============================  ============================================  ==========================
Group                          Changes                                       Must come
=============================  ============================================  ==========================
Payload source stream steps    the source's cycle count, which steps once    0.1 ns after ``clk_core``
                               per core cycle right after its delay
AHB inputs                     ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,  0.4 ns after ``hclk``
                               ``ahb_hwrite``, ``ahb_hsize``,
                               ``ahb_hwdata``
=============================  ============================================  ==========================

The payload inputs themselves are counted and not judged. The testbench's
own tasks also clear ``pl_valid`` at the offset of a core reset (0.3 and
0.37 ns in ``reset_cases`` and ``reset_payload``) and once at a
``clk_core`` edge, when ``reset_length`` turns the random inputs off right
after the core release (181.142 ns). These changes are the same in both
orders.

``make drive-offsets-fault`` runs ``table`` and ``core_reset`` with the
testbench first, which must pass, and with ``BENCH_ORDER=testbench-last``,
which must fail on its offsets in every run. Both targets run in the
simulation lane of ``make ci``. With the probe's tolerance raised to 1 ns
in a scratch copy, the fault target failed, as it must:

.. code-block:: text

   drive-offsets-fault: FAIL, the check passed with the testbench listed last

3. Runs
=======

The runs were made on the RTL and testbench of commit ``de56bc0``, which
this change leaves unchanged, with the scripts of this change, at
0.941176 ns, seed 1 and a scratch build folder. The old order is that of
``BENCH_ORDER=testbench-last``. The runs are listed below. The wall times
include the builds, and the simulator ran on 2 or 4 threads.

==================  ==================================================================  ==========
Run                 Command                                                             Time
==================  ==================================================================  ==========
``bench-old``       ``BENCH_ORDER=testbench-last sh tests/run_bench.sh --simulator``    3 min 43 s
``bench-new``       ``sh tests/run_bench.sh --simulator``                               3 min 28 s
``access-old``      ``BENCH_ORDER=testbench-last tests/power/run.sh`` (workload)        1.1 s
``access-new``      ``tests/power/run.sh`` (``make macro-access``)                      1.1 s
``gates-old``       ``BENCH_ORDER=testbench-last tests/power/gates.sh`` on the five     7.5 s
                    entries of ``MACRO_GATE_RUNS``
``gates-new``       ``tests/power/gates.sh`` (``make macro-gates``)                     5.7 s
``gfaults-old``     ``BENCH_ORDER=testbench-last make macro-gates-faults``              26.1 s
``gfaults-new``     ``make macro-gates-faults``                                         29.4 s
``offsets-new``     ``make drive-offsets``                                              15.2 s
``offsets-old``     ``BENCH_ORDER=testbench-last tests/drive_offsets/run.sh``           3.2 s
``offsets-fault``   ``make drive-offsets-fault``                                        3.0 s
``starts-new``      ``make start-states``                                               4 min 34 s
==================  ==================================================================  ==========

4. Results
==========

4.1 Drive offsets
-----------------

Run ``offsets-new`` passed all 17 runs. Every stream step and every change
of the AHB inputs came at its stated offset. Run ``offsets-old`` failed all
17, with no stream step at 0.1 ns and the AHB changes at 0.4 ns only where
the testbench itself starts a transfer after its own delay. The counts are
listed below.

===============  ============  ===========  =================  ================
Run              Stream steps  AHB changes  Old order, steps   Old order, AHB
                                            at 0.1 ns          at 0.4 ns
===============  ============  ===========  =================  ================
workload         147,426       4,174        0 of 147,425       0 of 4,174
qpsk64           24,131        590          0 of 24,131        0 of 590
sizes            221,572       5,334        0 of 221,572       0 of 5,334
saturation       39,876        1,094        0 of 39,876        0 of 1,094
underrun         19,702        590          0 of 19,697        0 of 590
band_enable      51,660        1,118        0 of 51,659        0 of 1,118
strobe           184,301       3,554        0 of 184,305       0 of 3,556
table            55,783        1,948        0 of 55,783        1 of 1,948
core_reset       66,637        2,052        0 of 66,599        29 of 2,048
hreset           56,668        2,060        0 of 56,668        34 of 2,060
reset_length     16,261        527          0 of 16,233        2 of 527
mixed            196,816       7,342        0 of 196,815       0 of 7,342
ring_full        19,043        332          0 of 19,043        0 of 332
random_order     116,272       2,586        0 of 116,254       0 of 2,586
silent_band      19,166        462          0 of 19,166        0 of 462
reset_payload    117,339       1,182        0 of 117,326       0 of 1,180
reset_cases      146,122       3,658        0 of 146,109       32 of 3,658
===============  ============  ===========  =================  ================

The lines below are from ``table`` in runs ``offsets-new`` and
``offsets-old``.

.. code-block:: text

   drive offsets: payload source stream steps, 55783 changes, 55783 at the stated 0.100 ns after clk_core, 0 at the edge
   drive offsets: AHB inputs, 1948 changes, 1948 at the stated 0.400 ns after hclk, 0 at the edge
   DRIVE OFFSETS PASS

   DRIVE OFFSETS FAIL: 55783 of 55783 payload source stream steps off the stated 0.100 ns, first 0.000 ns after clk_core at 0.470 ns
   DRIVE OFFSETS FAIL: 1947 of 1948 AHB inputs off the stated 0.400 ns, first 0.000 ns after hclk at 95.337 ns

4.2 Bench runs
--------------

Every run passed in both simulators and in both orders. With the old order
the simulator's log of five runs parted from Verilator's. With the new order
all 17 logs are equal to Verilator's line for line. The Verilator logs are
the same in both orders. The runs whose simulator logs changed are listed
below, and the other twelve gave the same log in both orders.

===============  ========================  ========================  ===================================
Run              bench-old, lines that     bench-new, lines that     Changed figures (old, then new)
                 differ from Verilator     differ from Verilator
===============  ========================  ========================  ===================================
strobe           1 of 9                    0                         1,778 and 1,777 AHB transfers
core_reset       1 of 17                   0                         1,024 and 1,026 AHB transfers
reset_length     1 of 3                    0                         27 and 28 wait states at most
reset_payload    12 of 27                  0                         ``pl_ready`` rise and read times
reset_cases      26 of 84                  0                         ``pl_ready`` rise and read times
===============  ========================  ========================  ===================================

In the old order the reads at which ``STATUS.copy_pending`` first read 0
in ``reset_cases`` and ``reset_payload`` ended at ``hclk`` edges (18,891.337
ns in the first of ``reset_cases``). In the new order they end 0.4 ns after
an edge (18,895.737 ns there), as in Verilator.

4.3 Macro access and macro gates
--------------------------------

The macro access tables of ``access-old`` and ``access-new`` are equal byte
for byte, and both equal the counts of the power plan (Marietta-DMX Release
1.4 Power Plan, section 4). The window is 116,523.3 to 138,260.7 ns with
23,101 ``clk_core`` edges in both. The enabled shares of the source clock's
edges are given below by pin class. The power breakdown reads only these
counts from the run, so its activity shares change by 0.

==========================  ====  ========  ====================  ====================
Pin class                   Pins  Clock     Share, access-old     Share, access-new
==========================  ====  ========  ====================  ====================
Symbol buffers, ``clk``     16    clk_div2  0.162 to 0.207        0.162 to 0.207
Mapper tables, ``clk``      2     clk_div4  0.399 and 0.441       0.399 and 0.441
Payload FIFO, ``wclk``      1     clk_core  0.091                 0.091
Payload FIFO, ``rclk``      1     clk_div4  0.385                 0.385
IFFT lines, both pins       6     clk_ifft  0.882 of clk_div2     0.882 of clk_div2
==========================  ====  ========  ====================  ====================

The macro gate check passed all five entries with 20 of 20 gated pins in
both ``gates-old`` and ``gates-new``. It counts over whole runs, which
differ slightly between the orders, as below.

================================  ================================  ================================
Entry                             Buffer and FIFO write accesses,   Source edges of a buffer pin,
                                  old and new                       old and new
================================  ================================  ================================
workload                          36,924 and 2,747, unchanged       73,659, unchanged
table                             8,888 to 8,886, 594 to 597        27,737, unchanged
core_reset,reset_payload          122,657 to 122,660, 5,102 to      91,500 to 91,540
                                  5,103
hreset,reset_cases                36,068 to 36,065, 2,050           100,923 to 100,924
mixed,ring_full,random_order,     123,290 and 12,161, unchanged     175,411, unchanged
silent_band
================================  ================================  ================================

``make macro-gates-faults`` caught all three damaged copies and passed the
clean copy in both orders (``gfaults-old`` and ``gfaults-new``). Only the
idle edge counts of ``mutant_107`` in two entries moved, from 84,444 to
84,484 and from 99,963 to 99,964. ``make start-states`` passed all 88 runs
in the new order (``starts-new``), with the case comparison passing.

5. Not Run
==========

The power breakdown script was not rerun, because it reads a sign-off run
that was not made here. Its input from these runs is unchanged (section
4.3). Sign-off and the layout were not run. The runs used seed 1 and the
period of 0.941176 ns only, so no simulator run at 0.8 ns was made. The
netlist runs from X (``make gate-workload``, tests/reset/workload.sh) still
list the testbench last and have the same fault. They were not changed or
run, because they need the synthesized and final netlists of a layout
build.
