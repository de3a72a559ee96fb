.. ============================================================================
.. paths_full3_reading.rst : reading of the routed paths of run full3
.. ============================================================================

Every group meets setup at SS and hold at FF on the layout of run full3,
which the run table (Marietta-DMX Runs, section 1) gives as built from commit
``186be0e``. The figures below are taken from the tables of this record. The
sign-off run reported +40.0 ps of setup slack at SS for the same layout,
against 43.8 ps here. The cause of that difference was not traced, so the
sign-off figure remains the one held to the target.

6.1 Clock Groups
----------------

clk_core is limited by its port budget. The worst path takes the converter
strobe ``dac_strobe[0]`` 612 ps after the clock reaches the reference
register of the port budgets, and five hold buffers (143 ps) then delay it on
its way to ``u_converter.strobe[0]`` of the budget loop. A minimum input delay agreed with the chip top would let
most of that hold chain go, and is the next step. The worst hold path
(13.2 ps) is a scan connection with no cell between the two flops.

clk_div2 is limited by logic depth. The worst path runs through 42 cells
(1,589 ps of cell delay against 9 ps of wire) from a twiddle register of IFFT
stage 3 into the sum of its complex multiplier. Only 2.9% of the cells are
SLVT against a 35% limit, so a synthesis run that allows faster cells on this
cone is the next step while the RTL stays frozen. The worst hold path
(10.9 ps) carries ``u_ifft.ifft_l[12]`` into the write data of a symbol-buffer
macro whose clock pin arrives 57 ps after the launching register.

clk_div4 keeps 1,163 ps. Its worst path is the frame compare of the budget
loop, from ``final_sum`` into ``g_update[2].over`` through 41 cells, and no
change is needed. The worst hold path (13.5 ps) is a direct scan connection.

hclk is limited by the 2,000 ps input budget of the host port. The worst path
decodes ``ahb_haddr[13]`` through 16 cells into ``cross_operation[0]`` and
keeps 1,112 ps. The worst hold path (13.6 ps) is a direct scan
connection.

6.2 Datapath Crossings
----------------------

The filter bank output is timed in one core period (941.2 ps). Its worst path
has 5 cells and keeps 551 ps, and the launching div4 register sees its clock
50 ps after the core capture register, derates included. No change is
needed. Hold keeps 25.9 ps.

The symbol-buffer reads are limited by clock arrival. The worst path carries
the symbol-written toggle of band 1 into its pending count through 8 cells,
and the div2 launch register sees its clock 86 ps after the div4 capture
register, derates included, which is the largest mismatch among the classes.
The path keeps 1,199 ps. Should margin be needed, the div2 leaves of that
buffer would be moved toward the div4 arrivals. The worst hold path
(26.5 ps) copies a prefetch register into ``band_sample``.

The macro read data is limited by the access time of the macro. The read of
a band 2 macro takes 240 ps on its typical-only view with the 10% derate, and
the four-to-one read-word mux adds two slow cells (AO332 at 116 ps and OR3 at
102 ps). The path keeps 1,205 ps, and the same access time keeps hold at
230.8 ps.

The read requests are limited by a buffered select net. The macro select
``read_macro_q[0]`` of band 2 reaches the 64-bit read-word mux through two
hold buffers and a chain of five BUFx2 cells of 60 to 93 ps each, 16 cells in
all, and keeps 645 ps. A copy of the select register for each quarter of the
word, or a buffer tree in place of the chain, is the next step. The worst
hold path (20.2 ps) runs from the same register into the chip enable of a
macro whose clock arrives 56 ps later.

The payload FIFO publishes its write pointer through two cells within one
core period and keeps 589 ps, so it needs no change. The read pointer
returns to the core clock with the same margin (589.4 ps), although its div4
launch register sees the clock 73 ps after the core capture register. Hold
keeps 29.1 and 57.0 ps.

The mapper to IFFT paths are limited by fanout. ``map_valid`` reaches the
entries of the IFFT tag queue through a tree of OR3 cells (8 cells, 562 ps)
and keeps 1,072 ps. Hold keeps 29.2 ps.

6.3 Budget Loop, Host Port and Resets
-------------------------------------

The budget loop paths from the core clock into div4 keep 519 ps. The worst
carries the converter watermark ``level_max[4]`` into the status read mux of
the core port through 4 cells. Hold keeps 23.8 ps, from the frame sum into
``taken_sum``. No path runs from the div4 side of the loop back into the core
clock at either corner, because that side drives only div4 registers (the
band clips, the filter bank tags and the status of the core port).

Every host path into the core lands in a clk_div4 register of
``u_core_port``, and none reaches clk_core or clk_div2. These paths are
bounded by set_max_delay at 941.2 ps with the clock latency ignored, and the
worst, from ``cross_operation[1]`` into ``tbl_write``, keeps 241 ps. Twelve
of its 19 cells are hold buffers in the load logic of the core port
registers. Separate timer sessions on the same layout, which are not part of
the record's target, found at least 126 ps of hold slack through these
buffers and those of the reset path below in the functional mode at FF, and
more at TT (171 ps) and SS (253 ps). The shift mode at FF times no path
through them. Trimming them is therefore the next step, after the shift mode
has been read at SS and TT as well. The paths into hclk keep 3,552 ps.

The configuration image reaches the clip limit of the egress through two
cells and keeps 597 ps. Hold keeps 44.0 ps.

The reset release is the tightest crossing (168.3 ps). ``reset_div4`` is
released by a core register and must reach every div4 register within one
core period. Its worst path, into a shadow register of the core port, passes
14 cells. Eight of them are hold buffers of the same kind, seven in series on
the D input of that register (about 250 ps). The trim named above would give
most of that delay back. Hold keeps 46.8 ps.

The divider phase path from ``core_phase[1]`` into ``div2_first`` has two
cells and 21.6 ps of wire, and keeps 532 ps. Hold keeps 72.1 ps.
