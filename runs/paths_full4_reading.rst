.. ============================================================================
.. paths_full4_reading.rst : reading of the routed paths of run full4
.. ============================================================================

Every group meets setup at SS and hold at FF on the layout of run full4,
built from commit ``73910c1`` with the measured macro clock branches. The
figures below are taken from the tables of this record.

6.1 Clock Groups
----------------

clk_core is limited by its port budget. The worst path takes the converter
strobe ``dac_strobe[0]`` 612 ps after the clock reaches the reference
register of the port budgets, and six buffers, most of them hold buffers,
then delay it on its way to ``u_converter.strobe[0]`` of the budget loop.
It keeps 43.9 ps. A minimum input delay agreed with the chip top would let
most of that hold chain go, and is the next step. The worst hold path
(11.5 ps) is a scan connection with no cell between the two flops.

clk_div2 is limited by logic depth. The worst path runs through 41 cells
(1,593 ps of cell delay against 7 ps of wire) from the position pipe of IFFT
stage 8 into the w8 rotator of stage 9, and keeps 73.8 ps. Only 2.9% of the
cells are SLVT against a 35% limit, so a synthesis run that allows faster
cells on this cone is the next step while the RTL stays frozen. The worst
hold path (6.0 ps) carries ``u_ifft.ifft_u[20]`` into the write data of a
symbol-buffer macro of band 2 whose clock pin arrives 31 ps after the
launching register. That macro group is balanced against the middle of its
write-data and read-address registers, and the write side is the early one.
Weighting the branch target toward the write registers, or one hold buffer
on those bits, is the next step if margin is needed.

clk_div4 keeps 1,156 ps. Its worst path is the frame compare of the budget
loop, from ``final_sum`` into ``g_update[2].over`` through 41 cells, and no
change is needed. The worst hold path (14.6 ps) is a direct scan connection.

hclk is limited by the 2,000 ps input budget of the host port. The worst path
decodes ``ahb_haddr[13]`` through 16 cells into ``ahb_hreadyout`` and keeps
1,168 ps. The worst hold path (13.7 ps) is a direct scan connection.

6.2 Datapath Crossings
----------------------

The filter bank output is timed in one core period (941.2 ps). Its worst path
has 3 cells and keeps 572 ps. No change is needed. Hold keeps 24.4 ps.

The symbol-buffer reads keep 1,218 ps. The worst path carries the
symbol-written toggle of band 1 into its pending count through 8 cells. The
launch and capture arrivals differ by 64 ps in the table only because the
late launch and the early capture carry opposite 5% derates. The worst hold
path (23.9 ps) copies a prefetch register into ``band_sample``.

The macro read data is limited by the access time of the macro, 240 ps on
its typical-only view with the 10% derate. The path keeps 1,174 ps, and the
same access time keeps hold at 225.1 ps.

The read requests are limited by a buffered select net. The macro select
``read_macro_q[0]`` of band 2 reaches the 64-bit read-word mux through 16
cells, six of them buffers, and keeps 674 ps. A copy of the select register
for each quarter of the word is the next step if the RTL is opened again.
The worst hold path (21.4 ps) runs from the same register into the chip
enable of a macro.

The payload FIFO publishes its write pointer through two cells within one
core period and keeps 575 ps, and the read pointer returns to the core clock
with 606 ps. Hold keeps 26.1 and 56.4 ps.

The mapper to IFFT paths are limited by fanout. ``map_valid`` reaches the
entries of the IFFT tag queue through 9 cells and keeps 1,110 ps. Hold keeps
27.1 ps.

6.3 Budget Loop, Host Port and Resets
-------------------------------------

The budget loop paths from the core clock into div4 keep 486 ps. The worst
carries the converter watermark ``level_max[4]`` into the status read mux of
the core port through 5 cells. Hold keeps 28.7 ps. No path runs from the
div4 side of the loop back into the core clock at either corner, because
that side drives only div4 registers.

Every host path into the core lands in a register of ``u_core_port``. These
paths are bounded by set_max_delay at 941.2 ps with the clock latency
ignored, and the worst, from ``cross_operation[1]`` into ``tbl_index[2]``,
keeps 243 ps. Twelve of its 19 cells are hold buffers in the load logic of
the core port registers, which the hold repair at FF added. Trimming them is
the next step once the shift mode has been read at SS and TT. The paths into
hclk keep 3,539 ps.

The configuration image reaches the clip limit of the egress through two
cells and keeps 606 ps. Hold keeps 33.8 ps.

The reset release is the tightest crossing (188.6 ps). ``reset_div4`` is
released by a core register and must reach every div4 register within one
core period. Its worst path, into a shadow register of the core port,
passes 14 cells, 11 of them buffers. The trim named above would give most of
that delay back. Hold keeps 47.8 ps.

The divider phase path from ``core_phase[0]`` into ``div2_first`` has two
cells and keeps 508 ps. Hold keeps 95.0 ps.
