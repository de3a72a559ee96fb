.. ============================================================================
.. power_plan.rst : power plan of release 1.4
.. ============================================================================

===================================
Marietta-DMX Release 1.4 Power Plan
===================================

1. Plan
=======

Release 1.4 places an integrated clock gate (ICGx2) in front of the clock
pins of the SRAM macros, so that a macro is clocked only at the edges where
its port is enabled. A register file gets one gate on its write clock and
one on its read clock. Each gate is enabled by the signal that the macro
samples today (``ce_in``, ``wen_in`` or ``ren_in``). The macro models hold
their read data while they are not enabled, so a macro that sees no edge
behaves as one that sees a disabled edge, and the function does not change.

The plan keeps the 20 gates of the symbol buffers, the payload FIFO and the
mapper tables, and leaves out the six of the IFFT lines, which would save
nothing. With these gates the workload's power of run eco2_full, 108.7 mW,
is expected to fall to 86.1 mW, and the proposed target for ``power_mw`` is
88.0 mW (section 6). No RTL, testbench, constraint or flow file was changed
for this plan.

2. Power of Release 1.3
=======================

2.1 Run
-------

The figures below come from run eco2_full, the whole sign-off of the 1.3 ECO
configuration on the release 1.3 layout (DEF SHA-256 ``b157d1cbec31``). Its
power check passed with 108.7 mW on the workload test, over the window from
116,523.3 to 138,260.7 ns (21,737.4 ns). The run's only failed check is the
stale goal on rerouted nets (Marietta-DMX Release 1.3 ECO Builds, section
6), which has no bearing on power.

Sign-off adds the stated power of the limits to every macro whatever its
activity, 2.5 mW for each fakeram_256x64 and 1.5 mW for each register file.
Apart from that, a macro's power is computed from its Liberty view and the
activity of the workload, like that of any cell.

2.2 Breakdown
-------------

The breakdown was made by
``python3 scripts/power_breakdown.py --run build/signoff/eco2_full --access build/power/macro_access.tsv``.
The script reads the run's instance table, report, macro views and activity
and the stated power of the limits. Its parts match the report's total,
sequential, combinational and clock figures to within 0.001 mW, and it
fails where any differs by more than 0.1 mW. The cells counted are the
placed cells and the macros, without the 610,807 fill and tap cells, which
draw no power.

=======================================  ======  ==========
Share                                    Cells   Power mW
=======================================  ======  ==========
Stated macro power                           22      51.000
Symbol-buffer macros, views                  16      24.993
IFFT line macros, views                       3       7.998
Payload FIFO macro, view                      1       3.712
Mapper table macros, views                    2       1.691
Sequential                               12,820       9.665
Combinational, hold buffers included     50,086       6.300
Hold buffers alone                        4,588       0.332
Clock tree and gates                        442       3.363
Total                                    63,370     108.722
=======================================  ======  ==========

The same command splits the power by unit as the table below gives it. Most
combinational cells of the flat netlist carry generated names (40,665 cells,
4.591 mW), so they stand in one row and are not assigned to a unit. The
last row holds the spare cells, the clock and reset units, the AHB
registers, the core port and the scan buffers.

=================  =======  =======  ==========  =============  =======  =======
Unit               Stated   Views    Sequential  Combinational  Clock    Total
=================  =======  =======  ==========  =============  =======  =======
u_buffer_bank       40.000   24.993       0.494          0.000    0.000   65.488
u_ifft               4.500    7.998       6.705          0.000    0.001   19.205
u_front_end          6.500    5.403       0.587          0.000    0.001   12.491
Unnamed logic        0.000    0.000       0.000          4.591    0.000    4.591
Clock tree           0.000    0.000       0.000          0.000    3.349    3.349
u_back_end           0.000    0.000       1.749          0.000    0.003    1.752
Repair buffers       0.000    0.000       0.000          1.375    0.000    1.375
Hold buffers         0.000    0.000       0.000          0.332    0.000    0.332
Others               0.000    0.000       0.129          0.001    0.009    0.139
=================  =======  =======  ==========  =============  =======  =======

3. Macro Views
==============

The views of run eco2_full give every macro clock pin a flat table of
1.345 pJ for a rising and 1.345 pJ for a falling transition, so a macro
draws 2.690 pJ in each cycle of each clock pin, enabled or not. The views
hold no energy of their own for a read or a write. The data and enable pins
draw 0.013 pJ per transition. The energies and leakage of each kind are
listed below, as power_breakdown.py read them.

===================  ===========  ===============  ==========  ==========
Macro kind           Clock pins   Energy per       Leakage     Stated
                                  cycle, pJ        mW          mW
===================  ===========  ===============  ==========  ==========
fakeram_256x64       clk          2.690            0.1289      2.5
fakeregfile_128x64   wclk, rclk   2.690 each       0.1289      1.5
fakeregfile_64x64    wclk, rclk   2.690 each       0.1289      1.5
===================  ===========  ===============  ==========  ==========

The same command splits each macro's view power into leakage, the internal
power of its clock pins and the rest (data pins and switching). The clock
pins take 35.4 mW of the 38.4 mW of the views, and leakage 2.8 mW.

================  ======  =====================  =========  ==========  ===========
Macros            Count   Clock pins, MHz        Leakage    Clock pins  Rest
                                                 mW each    mW each     mW each
================  ======  =====================  =========  ==========  ===========
Symbol buffers    16      clk 531.3 (clk_div2)   0.1289     1.4293      0.0028 to
                                                                        0.0064
IFFT lines        3       wclk, rclk 468.4       0.1289     2.5200      0.0120 to
                          (clk_ifft)                                    0.0267
Payload FIFO      1       wclk 1062.7,           0.1289     3.5733      0.0094
                          rclk 265.7
Mapper tables     2       clk 265.7 (clk_div4)   0.1289     0.7147      0.0020 to
                                                                        0.0021
================  ======  =====================  =========  ==========  ===========

4. Enabled Share of Each Macro Clock Pin
========================================

``make macro-access THREADS=4`` compiles the probe tests/power/macro_access.sv
beside the unchanged testbench, runs the workload test in the simulator on
four threads and writes ``power/macro_access.tsv`` in the build folder (a
folder of its own for this run). The probe counts the rising edges
of every macro clock pin in the window, and among them the edges at which
the port is enabled, split into reads and writes. It takes the window from
the testbench's converter monitor, rounded to 0.1 ns as the testbench
prints it, and found the same bounds as eco2_full with 23,101 ``clk_core``
edges. The run used the RTL of commit ``9f1d626``, unchanged since
``c7c6193``.

The probe ran on the RTL, and sign-off's activity comes from the final
netlist. power_breakdown.py holds the two to each other and fails where they
part. The edge counts times 2.690 pJ give each macro's clock-pin power of
eco2_full to 0.0001 mW, and each measured share equals the high time of the
enable in eco2_full's activity to within 0.001.

The counts are listed below. The symbol-buffer macros are
``u_buffer_bank.g_band[B].u_buffer.g_macro[M].u_ram.u_macro``, the mapper
tables ``u_front_end.u_mapper.u_table.g_macro[T].u_table.u_macro``, the FIFO
``u_front_end.u_fifo.u_storage.u_macro`` and the IFFT lines the ``u_lines``,
``u_lower_line`` and ``u_upper_line`` macros of stages 1 and 2.

=====================  =====  ========  ======  =======  ======  ======  ======
Macro                  Pin    Clock     Edges   Enabled  Reads   Writes  Share
=====================  =====  ========  ======  =======  ======  ======  ======
Band 0, macro 0        clk    clk_div2  11,550    1,908   1,396     512  0.165
Band 0, macro 1        clk    clk_div2  11,550    2,168   1,656     512  0.188
Band 0, macro 2        clk    clk_div2  11,550    2,131   1,619     512  0.185
Band 0, macro 3        clk    clk_div2  11,550    1,872   1,104     768  0.162
Band 1, macro 0        clk    clk_div2  11,550    1,908   1,396     512  0.165
Band 1, macro 1        clk    clk_div2  11,550    2,168   1,656     512  0.188
Band 1, macro 2        clk    clk_div2  11,550    2,387   1,619     768  0.207
Band 1, macro 3        clk    clk_div2  11,550    1,872   1,104     768  0.162
Band 2, macro 0        clk    clk_div2  11,550    1,908   1,396     512  0.165
Band 2, macro 1        clk    clk_div2  11,550    2,168   1,656     512  0.188
Band 2, macro 2        clk    clk_div2  11,550    2,387   1,619     768  0.207
Band 2, macro 3        clk    clk_div2  11,550    1,872   1,104     768  0.162
Band 3, macro 0        clk    clk_div2  11,550    1,908   1,396     512  0.165
Band 3, macro 1        clk    clk_div2  11,550    2,168   1,656     512  0.188
Band 3, macro 2        clk    clk_div2  11,550    2,387   1,619     768  0.207
Band 3, macro 3        clk    clk_div2  11,550    1,872   1,104     768  0.162
Mapper table 0         clk    clk_div4   5,775    2,304   2,304       0  0.399
Mapper table 1         clk    clk_div4   5,775    2,548   2,548       0  0.441
Payload FIFO           wclk   clk_core  23,101    2,101       0   2,101  0.091
Payload FIFO           rclk   clk_div4   5,775    2,223   2,223       0  0.385
IFFT stage 1 lines     wclk   clk_ifft  10,182   10,182       0  10,182  1.000
IFFT stage 1 lines     rclk   clk_ifft  10,182   10,182  10,182       0  1.000
IFFT stage 2 lower     wclk   clk_ifft  10,182   10,182       0  10,182  1.000
IFFT stage 2 lower     rclk   clk_ifft  10,182   10,182  10,182       0  1.000
IFFT stage 2 upper     wclk   clk_ifft  10,182   10,182       0  10,182  1.000
IFFT stage 2 upper     rclk   clk_ifft  10,182   10,182  10,182       0  1.000
=====================  =====  ========  ======  =======  ======  ======  ======

Each band reads one word at every ``clk_div4`` edge (5,775 reads per band)
and so keeps its four macros between 16% and 21% busy. The IFFT lines have
``wen_in`` and ``ren_in`` tied high and are written and read at every edge of
``clk_ifft``. That clock is already gated by the IFFT's own gate, which
passed 10,182 of the 11,550 ``clk_div2`` edges (88.2%).

5. Savings
==========

5.1 Macro Gates
---------------

A gate saves 2.690 pJ at every edge at which its macro pin is not enabled.
The cost of a gate is taken as 2.838 fJ per cycle of its clock, the largest
of the eleven ICGx2 of eco2_full (the band clip gates, which pass every edge
and drive their registers' clock net). The savings below were computed by
power_breakdown.py from the probe's counts over the window of eco2_full.

=====================================  =====  ========  ==========  =======  ========  =======
Change                                 Gates  Gate uW   Clock pins  Saved    Gate      Net
                                              each      now mW      mW       cost mW   mW
=====================================  =====  ========  ==========  =======  ========  =======
Gate on each symbol-buffer clock       16     1.51      22.869      18.775   0.024     18.751
Gate on each IFFT line clock           6      1.33      7.560       0.000    0.008     -0.008
Gate on the FIFO write clock           1      3.02      2.859       2.599    0.003     2.596
Gate on the FIFO read clock            1      0.75      0.715       0.440    0.001     0.439
Gate on each mapper-table clock        2      0.75      1.429       0.829    0.002     0.827
Gates of the plan                      20                                              22.613
=====================================  =====  ========  ==========  =======  ========  =======

The gates of the IFFT lines are left out. The delay of each line is fixed,
so every sample passes through it at every advancing cycle, and only the
IFFT's gate can stop it.

5.2 Symbol-Buffer Words Read Once
---------------------------------

Each 64-bit word of a symbol buffer holds the samples t and t + N/2 of a
symbol, because the address is the bit-reversed time and the half is
chosen by the top bit of the time. Reading each word once for its two
samples would halve the 23,100 reads of the window and save 1.429 mW on top
of the gates (power_breakdown.py). The second sample would then be held for
N/2 ``clk_div4`` cycles, up to 256 samples of 32 bits per band, or
32,768 bits for the four bands. That is two and a half times the 12,820
flops of the design, so this change is not part of the plan.

5.3 Other Registers
-------------------

Half the sequential power is in the two flop banks of the IFFT delay lines
(5,040 flops, 4.840 mW). Their bits change at 0.50 of their edges, so their
data does change at nearly every edge, and they run on the gated
``clk_ifft``. A gate would not help them. The candidates are the enable
registers whose bits change at fewer than 0.1 of their edges, 159 groups of
2,935 flops with 0.990 mW in eco2_full. The eight largest savings are listed
below (power_breakdown.py, from eco2_full's activity).

===============================================  =====  ========  ========  =======  =======
Register group                                   Flops  Clock     Bit       Power    Likely
                                                        MHz       changes   mW       saving
                                                                  per edge           mW
===============================================  =====  ========  ========  =======  =======
u_front_end.u_ingress.write_data                    64  1062.7    0.0344    0.0799   0.0714
u_front_end.u_mapper.queue_word                    288   228.0    0.0758    0.0837   0.0667
u_front_end.u_ingress.pack_bytes                    56  1062.7    0.0324    0.0700   0.0624
u_ifft.u_tag_queue.entries                         120   468.4    0.0001    0.0665   0.0532
u_buffer_bank.g_band[*].u_buffer.slot_samples      160   265.7    0.0000    0.0514   0.0393
u_back_end.u_loop.u_final_sum.frame_carry           24  1062.7    0.0000    0.0309   0.0278
u_back_end.u_loop.u_final_sum.frame_sum             24  1062.7    0.0000    0.0309   0.0278
u_back_end.u_loop.g_sum[*].frame                    96   265.7    0.0007    0.0292   0.0261
All 159 groups                                   2,935                      0.990    0.675
===============================================  =====  ========  ========  =======  =======

The likely saving is an estimate. The clock energy of a flop is taken as
1.210 fJ per cycle, the median of the 1,386 flops of eco2_full whose data
and scan input never change in the window. A register is assumed to load
at twice the rate at which its bits change, since a loaded bit changes
with a probability of one half, and one gate per register is deducted.
Synthesis can insert these gates from the registers' own enables.

6. Proposed Target
==================

With the 20 gates of the plan, the workload's power is expected to be
108.722 - 22.613 = 86.1 mW (power_breakdown.py). The target proposed for
``power_mw`` is 88.0 mW, which leaves a margin of 1.9 mW (2.2% of the
target) for the following:

* The layouts of releases 1.0 to 1.3 drew 108.5 to 108.7 mW on the same
  workload (Marietta-DMX Releases, signed-off figures of each release), a
  spread of 0.2 mW.
* The 13 macro clock branches of eco2_full draw 0.307 mW in their feed and
  branch buffers. A branch of its own behind each gate may double that.
* The gated branches change the clock latency of the macros, which can add
  hold buffers (0.332 mW for 4,588 of them in eco2_full).
* The cost of the 20 gates, 0.030 mW, is an upper estimate.

The gates of the quiet registers (0.675 mW, 85.4 mW with them) are not
counted in the prediction, because their saving rests on an assumed load
rate. The stated macro power of 51.0 mW stays in ``power_mw`` under any
gating, which leaves 37.0 mW of the target to the cells and the macro
views.

7. Checks of the Scripts
========================

Both scripts were seen to fail on bad inputs. power_breakdown.py was run on
damaged copies of eco2_full's instance table and of the macro access table.
It exited 1 each time with the lines below.

===============================================  ==============================================================
Damage                                           Output
===============================================  ==============================================================
``leakage_w`` of the header renamed              ``FAIL ... lacks the column(s) leakage_w``
Line 1000 cut to five fields                     ``FAIL ... line 1000: 5 fields, the header has 6``
0.15 mW added to hold10001                       ``FAIL combinational is 6.450 mW against 6.300 mW in the
                                                 report; total is 108.872 mW against 108.722 mW in the report``
The rclk row of the stage 2 upper line removed   ``FAIL ... has no row for u_ifft.u_stage2...u_upper_line.u_macro
                                                 rclk``
200 enabled reads added to band 0, macro 0       ``FAIL ... clk is enabled at 0.1825 of its edges ... in the
                                                 probe, and ...ce_in is high 0.1652 of the window in the
                                                 sign-off activity``
===============================================  ==============================================================

tests/power/run.sh, which ``make macro-access`` calls, was run on a copy of
the RTL whose mapper table macros were renamed from ``u_table`` to
``u_lookup`` (``POWER_RTL``). The simulator refused to elaborate the probe,
whose path to the macro no longer resolved, and the script ended with
``FAIL macro access (workload): exit 1``. It was also run on the table test,
which never arms the converter monitor, and the probe ended the run with
``MACRO ACCESS FAIL: the window of the run is empty (from 0.0 to 0.0 ns)``.

8. Built Figures
================

Release 1.4 was built with the 20 gates of the plan (Marietta-DMX Release
1.4 Layouts). The whole sign-off of build gate5 (run sig5, commit
``bcff01d`` with the record) passed with 86.018 mW on the same workload and
window, against the 86.1 mW predicted. The breakdown below was made by
``python3 scripts/power_breakdown.py --run build/signoff/sig5 --access
build/power/macro_access.tsv`` in that build. A gated pin sees only its
enabled edges, so the script holds each enable's high time to the enabled
share of the source clock's edges there, and to the share of the pin's own
edges where the pin has no gate of its own.

===================================  ===========  =======  =============
Part (mW)                            1.3          Plan     1.4 (sig5)
                                     (eco2_full)
===================================  ===========  =======  =============
Stated macro power                   51.000       51.000   51.000
Symbol-buffer macro views            24.993       6.218    6.217
IFFT line macro views                7.998        7.998    7.998
Payload FIFO macro view              3.712        0.673    0.673
Mapper table macro views             1.691        0.862    0.862
Sequential                           9.665        -        9.687
Combinational, hold buffers incl.    6.300        -        6.243
of which hold buffers                0.332        -        0.183
Clock tree and gates                 3.363        -        3.337
Total (power_mw)                     108.722      86.1     86.018
===================================  ===========  =======  =============

Each macro pin's edges in the probe of the 1.4 RTL equal its enabled edges,
and its clock pin power matches sign-off's activity to 0.0001 mW. The
gates, the branches behind them and the sized gates cost less than the
margin allowed: the clock part fell by 0.026 mW, and the 1,303 hold buffers
draw 0.149 mW less than the 4,588 of release 1.3. The goal ``power_mw`` of
88.0 mW is met with 2.0 mW to spare.

9. Not Run or Unchecked
=======================

No sign-off run was made for the plan itself, so its 86.1 mW was a
prediction from eco2_full, which section 8 compares with the build. The probe ran in the simulator only
and was not tried in Verilator. The timing of the gates' enables, which must
settle before the clock reaches the gate rather than the macro pin, and the
test mode of the new gates were not examined. The saving of the quiet
registers was estimated from sign-off's activity and not measured.
