================================================
Release 1.8 Layout Runs
================================================

1. Runs
=======

Release 1.8 changes the RTL, so its layout is built anew from synthesis on
the outline, macro places, grid and pins of release 1.6. Every run below was
built at 8 threads from the committed scripts of its time. The table lists
what each run decided.

======  =====================  ================  ==============================================
Run     Built from             Final DEF         Decided
======  =====================  ================  ==============================================
m1      RTL ``b256d3b``        ``efde550f2211``  first layout of the mended RTL; final timing
                                                 met (+7.0 ps setup, +7.3 ps hold at SS),
                                                 not signed off, because the service run then
                                                 found band 0 underrunning on that RTL
m2      RTL ``f932e7c``        (none)            stopped at placement: the second placement's
        (packer mend)                            repair had put an inverter on the port net of
                                                 ``scan_in[6]``, so the port buffer check
                                                 found no buffer (scan stitch fixed,
                                                 ``526764c``)
m2      same, ``526764c``      ``bdec1c1b615f``  whole sign-off at 1.25 GHz passed (sig1250m2,
                                                 30 checks), but the clock report missed the
                                                 350 ps core insertion (351.2 ps) and the
                                                 40 ps crossing aim (44.3 ps, div4 to div2)
m3      m2's routed database,  ``b8e77539bbf5``  the ECO stage's clock root in SLVT and macro
        ``fccafe9``                              branches sized on sign-off's extraction;
                                                 every clock target met, the release layout
======  =====================  ================  ==============================================

2. Clock Targets of m2
======================

The clock report of m2 read, at SS on the SPEF that the finish stage
extracts as sign-off does:

.. code-block:: text

   domain     registers  earliest    latest      mean      skew    target  result
   clk_core         575     326.9     351.2     346.5      24.3       350  FAIL insertion
   clk_div4 -> clk_div2         501      1272      44.3        50  pass
       worst: u_buffer_bank.g_band[3].u_buffer.read_address_q[7]$_DFF_P_ (339.6)
              -> u_buffer_bank.g_band[3].u_buffer.g_macro[3].u_ram.u_macro (383.9)

The tree builder balanced the whole tree of m2 about 30 ps later than that
of release 1.7, so 206 core registers on 14 of its leaf buffers stood at
349 ps or later. The common root path (the clock port's buffer, the core
clock mux and the buffer behind it) reaches 84.3 ps of that.

The branch of band 3's macros 2 and 3 stood 20.5 ps late at SS and 5.8 ps
late at FF against the middle of its partners, the band's div4 read
registers, with the weakest feed (BUFx4f). The route stage had left it
with a BUFx6f feed and 3.4 ps of error. The ECO stage's trim, which reads
the router's extraction in one session of both corners, measured it 10.3
ps off and took the weaker feed in its last round, which it does not
measure. Timed in a session a corner on sign-off's extraction, a BUFx12f
feed put the branch within 0.6 ps of its aim at SS and FF.

3. Fixes in the ECO Stage
=========================

The two root buffers (the clock port's buffer and the buffer behind the
core clock mux, found by query) take their SLVT cells of the same size.
The div4 gate hangs on the mux output ahead of the second buffer, so its
tree gains less. The macro branches are timed for every pin and feed size
in timer sessions at SS and FF on the OpenROAD extraction
(flow/branch_table.tcl) and take the sizes with the least error over both
corners. The existing trim stays ahead of this step.

==========================================  ============  ============
Figure (SS, sign-off's extraction)          m2            m3
==========================================  ============  ============
Core insertion, latest register             351.2 ps      341.5 ps
clk_div2 and clk_div4, latest               383.9 /       361.9 /
                                            365.2 ps      358.8 ps
Crossing clk_div4 to clk_div2, SS / FF      44.3 / 25.3   31.7 / 21.0
                                            ps            ps
Largest other crossing, SS                  14.8 ps       13.5 ps
Worst macro branch error, SS and FF         20.5 ps       9.2 ps
Final timing at 1.25 GHz, setup SS          +6.1 ps       +8.0 ps
Final timing, hold SS / TT / FF             +6.3 / +6.8   +7.4 / +7.6
                                            / +11.9 ps    / +12.5 ps
Converter inputs after the window step      6.2 to 7.7    7.3 to 8.5
                                            ps            ps
==========================================  ============  ============

The tree stage's own report on estimated wires reads the latest core
register of m3 at 373.5 ps and marks it, but holds only the crossings
there, since estimated clock wires read later than routed ones
(flow/late.mk). The routed and extracted figure is the one in the table.

The ECO of m3 changed 12 of the 14 macro branches (branch errors from 0.7
to 15.3 ps before, 0.7 to 9.2 ps after) and the two root buffers, routed
36 nets again and then placed the converter-input window as before. The
router found no marker and no antenna violation, and every net is routed.
