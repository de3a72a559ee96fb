.. ============================================================================
.. macro_gates.rst : macro clock gate check of release 1.4
.. ============================================================================

=========================================
Marietta-DMX Macro Clock Gate Check
=========================================

1. Check
========

Release 1.4 drives each clock pin of the 16 symbol-buffer macros, the 2
mapper table macros and the payload FIFO macro through a clock gate of its
own, so a macro is clocked only at the edges that read or write it
(Marietta-DMX Specification, section 8.1). The gate changes no register
value, so a gate that opens too often costs power without any bench run
seeing it. Mutant 107 of the sign-off draw is such a case, with
``write_select[2]`` of band 0 stuck at 1 in the gate enable only, and it
survived every bench entry.

The probe tests/power/macro_gates.sv is compiled beside the unchanged
testbench and reads the design through hierarchical names. From the core
edge at which the domain resets fall to the end of the run it applies two
rules to each of the 20 gated pins:

- every rising edge at the macro pin comes with the port enabled
  (``ce_in``, ``wen_in`` or ``ren_in`` high) while ``scan_en`` is low. An
  edge without access is counted as idle.
- every edge of the source clock at which the port is enabled reaches the
  macro pin in the same time step. An access without an edge is counted as
  lost.

The source clocks are ``clk_div2`` for the symbol buffers, ``clk_div4`` for
the mapper tables and the FIFO read port, and the core clock root for the
FIFO write port. The enable is sampled at the source edge before that
edge's registers update. An edge under ``scan_en`` is counted apart and is
not judged, and an unknown enable or ``scan_en`` fails the pin. The six IFFT
line pins take no gate of their own and are left out. The window counts
of tests/power/macro_access.sv and its table are unchanged.

2. Runs
=======

``make macro-gates BUILD=/var/cache/dmx_gatecheck/build THREADS=4`` runs
tests/power/gates.sh on the RTL of commit ``c8c2c04``, in the four-state
simulator on four threads with seed 1 and a core period of 0.941176 ns. It
takes the bench runs below, with the plusargs of the bench entries of
design.json, one after the other.

==========================================  ===================================
Run (``+test``)                             Gates exercised
==========================================  ===================================
workload                                    traffic of all bands
table                                       AHB table accesses, bands 0 and 1
core_reset,reset_payload                    accesses right after core resets
hreset,reset_cases                          accesses right after host resets
mixed,ring_full,random_order,silent_band    mixed sizes, full rings
==========================================  ===================================

``make macro-gates-faults`` with the same settings runs the check on a
clean copy of rtl/ and on three damaged copies in the build folder, each
made by tests/power/gate_faults.py from a patch in tests/cases/macro_gates.
It passes only when the clean copy passes and every damaged copy fails in
the way that its patch expects. The first target took 3.8 s and the second
19.6 s of wall time.

3. Results on the RTL
=====================

Every run passed both rules on all 20 pins, and every bench run passed.
The table below sums the accesses of each pin kind over the whole run
after reset. In every row the edges at the macro pins equal the accesses,
and the idle edges, lost accesses, unknown values and edges under
``scan_en`` are all zero.

=========================  ==========  ===============  ============  ==========  ==========
Run                        div2 edges  Symbol buffers   Mapper        FIFO wclk   FIFO rclk
                                       (16 pins)        tables (2)
=========================  ==========  ===============  ============  ==========  ==========
workload                       73,659           36,924        10,240       2,747       2,747
table                          27,737            8,888         3,069         594         594
core_reset                     91,500          122,657        21,706       5,102       4,126
hreset                        100,923           36,068         9,611       2,050       1,707
mixed                         175,411          123,290        27,787      12,161      11,964
=========================  ==========  ===============  ============  ==========  ==========

Every pin took accesses in at least four of the five runs. The fewest on a
single pin were 891 (band 3, macro 2, in hreset). The eight macros of bands
2 and 3 took none in the table run, where the mapper tables took 2,648 and
421 accesses.

4. Damaged Copies
=================

Each patch is a unified diff against rtl/ that the runner applies to a copy
without fuzz. The table below gives the outcome of ``make macro-gates-faults``
on each copy.

=========================  ==================================  ============  ==========================================
Case                       Change                              Bench         Gate check
=========================  ==================================  ============  ==========================================
mutant_107                 band 0, macro 2 gate enable with    passed in     idle edges at band 0, macro 2 in every
                           ``write_select`` at 1               all 5 runs    run (71,235 in workload), no other pin
fifo_write_gate_late       FIFO write gate enable through a    failed in     124 lost writes and 124 idle edges at
                           core flop                           all 5 runs    ``wclk`` in workload
table_gate_read_only       mapper table gates enabled by the   failed in     lost accesses at both table macros in
                           mapper read alone                   all 5 runs    every run (1,024 and 300 in table)
=========================  ==================================  ============  ==========================================

The lines below come from the logs of the mutant_107 copy in workload and
the table_gate_read_only copy in table.

.. code-block:: text

   MACRO GATES FAIL: u_buffer_bank.g_band[0].u_buffer.g_macro[2].u_ram.u_macro/clk has 71235 edges without access, the first at 102.098 ns
   MACRO GATES FAIL: u_front_end.u_mapper.u_table.g_macro[0].u_table.u_macro/clk lost 1024 accesses without an edge, the first at 11049.692 ns

The bench of the FIFO copy stopped at its watchdog (300,000 ns in
workload) after the lost writes, and its read enable became unknown. The
bench of the table copy stopped at its watchdog too (200,000 ns in table).
The runner itself was seen to fail on a patch that changes only a comment,
on a patch whose context no longer matches and on an expectation for a run
that is not in the list. The check failed on a copy that does not compile
and on a missing RTL folder.

5. Not Run
==========

Sign-off was not run, and its mutant draw was not repeated with the new
check. The check ran in the four-state simulator only, not in Verilator,
and on the RTL only, not on a netlist. The bench entries qpsk64, sizes,
saturation, underrun, band_enable, strobe and reset_length were not run
with it. The testbench holds ``scan_en`` low, so the exemption of edges
under ``scan_en`` was never exercised. The table run also carries payload
(594 FIFO writes), so its mapper table counts hold mapper reads as well as
AHB table accesses, and the two were not counted apart.

The damaged copies were checked against their expected failure only. Each
of them also failed on runs that it does not name, as section 4 gives.
tests/run_bench.sh compares tests/cases with the cases that the reference
model writes, folder by folder, and now lists tests/cases/macro_gates as a
difference. That comparison was run on its own, and the whole bench script
was not.
