.. ============================================================================
.. paths_full5_reading.rst : reading of the routed paths of run full5
.. ============================================================================

Every group meets setup at SS and hold at FF on the layout of run full5,
built from commit ``3d7edda`` with the measured macro clock branches and an
18 ps hold margin at the clock tree stage. The figures below are taken from
the tables of this record.

6.1 Clock Groups
----------------

clk_core is limited by its port budget. The worst path takes the converter
strobe ``dac_strobe[0]`` 612 ps after the clock reaches the reference
register of the port budgets, and six buffers, most of them hold buffers,
then delay it on its way to ``u_converter.strobe[0]`` of the budget loop.
It keeps 45.3 ps. A minimum input delay agreed with the chip top would let
most of that hold chain go, and is the next step. The worst hold path
(17.9 ps) is a scan connection with no cell between the two flops.

clk_div2 is limited by logic depth. The worst path runs through 41 cells
(1,595 ps of cell delay against 7 ps of wire) from the position pipe of IFFT
stage 8 into the w8 rotator of stage 9, and keeps 68.8 ps. Only 2.9% of the
cells are SLVT against a 35% limit, so a synthesis run that allows faster
cells on this cone is the next step while the RTL stays frozen. The worst
hold path (14.3 ps) is a direct scan connection inside IFFT stage 7. The
write data of the symbol-buffer macros, which limited hold on run full4
(6.0 ps), now keeps 14.3 ps (``ifft_u[18]`` into a band 2 macro), since the
larger hold margin of the clock tree stage covered it.

clk_div4 keeps 1,144 ps. Its worst path is the frame compare of the budget
loop, from ``final_sum`` into ``g_update[2].over`` through 41 cells, and no
change is needed. The worst hold path (15.0 ps) is a direct scan connection.

hclk is limited by the 2,000 ps input budget of the host port. The worst path
decodes ``ahb_haddr[12]`` through 18 cells into ``ahb_hreadyout`` and keeps
1,109 ps. The worst hold path (16.2 ps) is a direct scan connection.

6.2 Datapath Crossings
----------------------

The filter bank output is timed in one core period (941.2 ps). Its worst path
has 3 cells and keeps 566 ps. No change is needed. Hold keeps 25.9 ps.

The symbol-buffer reads keep 1,217 ps. The worst path carries the
symbol-written toggle of band 1 into its pending count through 8 cells. The
launch and capture arrivals differ by 63 ps in the table only because the
late launch and the early capture carry opposite 5% derates. The worst hold
path (23.6 ps) copies a prefetch register into ``band_sample``.

The macro read data is limited by the access time of the macro, 240 ps on
its typical-only view with the 10% derate. The path keeps 1,166 ps, and the
same access time keeps hold at 224.3 ps.

The read requests are limited by a buffered select net. The macro select
``read_macro_q[0]`` of band 2 reaches the 64-bit read-word mux through 16
cells, six of them buffers, and keeps 657 ps. A copy of the select register
for each quarter of the word is the next step if the RTL is opened again.
The worst hold path (22.9 ps) runs from the read enable of band 0 into the
chip enable of a macro.

The payload FIFO publishes its write pointer through two cells within one
core period and keeps 577 ps, and the read pointer returns to the core clock
with 608 ps. Hold keeps 26.0 and 56.9 ps.

The mapper to IFFT paths are limited by fanout. ``map_valid`` reaches the
entries of the IFFT tag queue through 9 cells and keeps 1,107 ps. Hold keeps
30.5 ps.

6.3 Budget Loop, Host Port and Resets
-------------------------------------

The budget loop paths from the core clock into div4 keep 487 ps. The worst
carries the converter watermark ``level_max[4]`` into the status read mux of
the core port through 5 cells. Hold keeps 27.9 ps. No path runs from the
div4 side of the loop back into the core clock at either corner, because
that side drives only div4 registers.

Every host path into the core lands in a register of ``u_core_port``. These
paths are bounded by set_max_delay at 941.2 ps with the clock latency
ignored, and the worst, from ``cross_operation[0]`` into
``cfg_frame_length[7]``, keeps 212 ps. Thirteen of its 18 cells are hold
buffers in the load logic of
the core port registers, which the hold repair at FF added. Trimming them is
the next step once the shift mode has been read at SS and TT. The paths into
hclk keep 3,557 ps.

The configuration image reaches the clip limit of the egress through two
cells and keeps 616 ps. Hold keeps 37.2 ps.

The reset release is the tightest crossing (190.7 ps). ``reset_div4`` is
released by a core register and must reach every div4 register within one
core period. Its worst path, into a shadow register of the core port,
passes 14 cells, 11 of them buffers. The trim named above would give most of
that delay back. Hold keeps 47.8 ps.

The divider phase path from ``core_phase[0]`` into ``div2_first`` has two
cells and keeps 509 ps. Hold keeps 92.6 ps.
