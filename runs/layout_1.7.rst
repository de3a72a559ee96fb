================================================
Release 1.7 Layout Runs
================================================

1. Runs
=======

Release 1.7 starts from the layout of release 1.6 and changes only the ECO
stage's converter-input step and the finish stage's extraction and timing.
Every run below was built at 8 threads from the committed scripts of its
time. The table lists what each run decided.

======  =====================  ================  ==============================================
Run     Built from             Final DEF         Decided
======  =====================  ================  ==============================================
e1      commit ``de56bc0``     ``c44a9ba7b504``  release 1.6 rebuilt byte for byte on this
                                                 machine, the base of the comparison with
                                                 sign-off (slack runs slk1250e1, slk1062e1)
wt0     e1's final files       (tables only)     every choice of cells at the converter inputs
                                                 timed at SS, TT and FF on sign-off's SPEF:
                                                 best least slack 5.8 to 9.4 ps an input,
                                                 so the cells alone can reach the 4 ps aim
cw1     e1's routed database   ``ceedebc6ff84``  the window step, first version: two rounds,
                                                 the second changed no cell; least slack over
                                                 the inputs 1.0 to 5.6 ps before the step,
                                                 5.6 to 9.2 ps after it
cw1     same, committed step   ``ceedebc6ff84``  one round, the same DEF, netlist and SPEF;
                                                 final timing at both grades equal to sign-off
======  =====================  ================  ==============================================

Run cw1 is named w1 in the messages of the commits that made it. It was
renamed because release 1.6 has a run w1 of its own. The first final timing
of cw1 failed before it timed anything, because its
sessions ran in the timer, which reads no LEF, and the session refuses to
time port budgets without the macros known as blocks (Release 1.7 Timing
Correlation, section 3.3). The sessions run in OpenROAD since.

2. Figures
==========

The table compares e1 with cw1 in sign-off at 1.25 GHz. Sign-off runs
slk1250e1 and slk1250cw1 ran the slack check alone, and sig1250cw1 is the
whole run of cw1.

==========================================  ============  ============
Figure (1.25 GHz)                           e1            cw1
==========================================  ============  ============
Converter inputs, setup at SS               +11.2 ps      +6.6 ps
Converter inputs, hold at SS / TT / FF      +1.6 / +1.8   +8.5 / +5.6
                                            / +5.5 ps     / +7.7 ps
Worst setup, both modes, SS/TT/FF           +11.2 ps      +6.6 ps
Worst hold, both modes, SS/TT/FF            +1.6 ps       +5.6 ps
Other groups against e1                     -             within 0.6 ps
Cells changed against e1                    -             13
Flow against sign-off, largest difference   67.7 ps       0.00 ps
==========================================  ============  ============

The cells changed are the port buffers of all seven inputs, the AND2 gates
of both strobes and four hold buffers (Release 1.7 Converter-Input Window,
section 4). The router found no marker and no antenna violation after the
window step, and every net is routed.
