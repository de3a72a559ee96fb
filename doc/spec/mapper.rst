.. ============================================================================
.. mapper.rst : mapper and table, unit specification
.. ============================================================================

4.2 Mapper and Table
--------------------

The mapper (``dmx_mapper``) turns the unpacker's bit stream into QAM
subcarriers, four per div4 cycle, and hands them to the IFFT as groups
(section 3.3). Its table (``dmx_mapper_table``) holds a bit count and a gain
for each of the 2,048 subcarriers in two ``dmx_ram_256x64`` macros on
``clk_div4``, and serves the table port of the configuration unit. Each of
the four subcarriers of a group is formed by its own ``dmx_mapper_point``.
The ports are those of ``dmx_front_end`` in section 4.1.1.

4.2.1 Symbol start
~~~~~~~~~~~~~~~~~~

A symbol starts when the head word of the FIFO has ``sos`` set and the mapper
is idle, or in the cycle in which the mapper takes the last group of the
previous symbol. The band b of the symbol is that of the word. Its size code
and CP, limited to N/4, are taken together from ``cfg_band_size`` and
``cfg_band_cp`` of band b when the table read-ahead begins the symbol
(section 4.2.5), or at the start when the read-ahead has not begun it. A
configuration change therefore acts on the symbols begun after it.

The mapper then waits for a slot. ``alloc_request[b]`` is raised in the cycle
after the start and held, with ``alloc_size`` and ``alloc_cp``, until the
grant. The grant loads ``alloc_slot`` of band b into the symbol's slot tag, and
the first group can follow in the next cycle. While the mapper waits, the
unpacker keeps filling the buffer with the symbol's words, and the FIFO fills
behind it until ``pl_ready`` falls, so a symbol that waits paces the source
through the port.

The symbol is dropped whole, and ``st_drops`` of band b counts it, when
``cfg_band_enable[b]`` is low in the cycle of the start or in any later div4
cycle until the grant. The request is withdrawn, or never raised, the buffer
is cleared and the symbol's remaining words are dropped. A grant in the same
cycle as a low enable takes the symbol, because the buffer has already
allocated the slot.

4.2.2 Subcarrier order and levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a symbol of N points the subcarriers are visited in the order k, k + N/2,
k + 1, k + 1 + N/2, for k = 0, 2, 4 ... N/2 - 2, and group k/2 holds these
four in the same order (``map_u0``, ``map_l0``, ``map_u1``, ``map_l1``). The
payload bits are taken in the visiting order.

Each subcarrier takes its entry (band x 512 + k) from the table. The entry's
bit count B acts as min(B, 8), and its gain G is unsigned. I takes the first
ceil(B / 2) bits and Q the next floor(B / 2) bits. Each value v is formed
with the first bit taken as its most significant bit, and gives the level
2v - (2^m - 1) for m bits, with level 0 for m = 0. The outputs are
I = level(I) x G and Q = level(Q) x G in 16-bit two's complement, at most
15 x 255 = 3,825 in magnitude. The table below lists the constellations.

=======  ======  ======  ============================
B        I bits  Q bits  Levels of I x levels of Q
=======  ======  ======  ============================
0        0       0       0 (unused subcarrier)
1        1       0       2 x 1 (BPSK)
2        1       1       2 x 2 (QPSK)
3        2       1       4 x 2
4        2       2       4 x 4
5        3       2       8 x 4
6        3       3       8 x 8
7        4       3       16 x 8
8 to 15  4       4       16 x 16
=======  ======  ======  ============================

A group is sent when the unpacker holds at least the sum of its four bit
counts. While it does not, ``map_valid`` stays low and the group waits, so
the IFFT holds. If the group's bits are missing and the head word starts the
next symbol, the group and every later group of the symbol are sent with all
four values zero, the bits still held are discarded, and ``st_short_errors``
of the band counts one error. The groups of a symbol are never reordered and
every symbol that is granted sends all its N/4 groups.

4.2.3 Table and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds one 16-bit entry per subcarrier, in the format below.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
7:0      gain        unsigned gain G
11:8     bit count   B, values above 8 act as 8
15:12    zero        stored as zero, ignored on write
=======  ==========  =========================================================

Entry band x 512 + k is in macro band / 2 (integer division), at word
(band mod 2) x 128 + k / 4, lane k mod 4, where lane l occupies bits
16l + 15 : 16l.

Group k/2 needs lanes (k mod 4) and (k mod 4) + 1 of word k/4 (the upper
word) and of word (k + N/2)/4 (the lower word), so two consecutive groups
share one pair of words, and the mapper reads one word per cycle in the order
upper, lower, upper, lower. The read-ahead queue holds three pairs. A word
reaches the queue two cycles after its read, and a pair is released when the
second of its groups has been prepared, so two pairs would stall every fourth
group.

One cycle ahead of the group decision, a descriptor register takes the next
group's four bit counts, gains, bit offsets and total from the queue. The
decision then compares the unpacker's bit count with the registered total and
selects four 8-bit windows of the bit stream at the registered offsets. The
next stage forms the levels and products, and the output registers follow,
so ``map_*`` trails the decision by two div4 cycles.

4.2.4 Table port
~~~~~~~~~~~~~~~~

A table access takes the macro ``tbl_index[10]`` for one cycle to read its
word, and a write takes it for a second cycle to write the word back with the
one lane replaced, because the macro has no write mask. The sequence is fixed:

========  =================================================================
Cycle     Action
========  =================================================================
0         ``tbl_request`` is seen, index, write flag and data are taken
1         macro read of the word
2         read data are available, a write writes the merged word back
3         ``tbl_done`` is high, ``tbl_read_data`` holds the entry
========  =================================================================

The access has priority over the mapper's read-ahead on its macro, and the
mapper reads normally from the other macro. The mapper loses at most two
reads per access, which shows as ``map_valid`` low inside the symbol, and an
access always ends three div4 cycles after its request is first seen, within
the bound of six. ``tbl_request`` is still high in the cycle of ``tbl_done``
and is taken again only from the next cycle. A read returns bits 15:12 as
zero. Writing an entry of a band that is being mapped changes the symbol in
flight from the next read of that word on.

4.2.5 Output timing
~~~~~~~~~~~~~~~~~~~

The tags (``map_band``, ``map_size``, ``map_cp``, ``map_slot``) are loaded
with the first group of a symbol and held until the first group of the next.
A new symbol's first group never comes before the previous symbol's last
group.

With the FIFO fed, the next start word reaches the head ahead of the running
symbol's last group, because the unpacker appends a word whenever it fits
(section 4.1.5). Once every table word of the running symbol has been read and
the next start word is at the head, the read-ahead goes on with that symbol
and, when the queue has room and no table access holds that macro, reads
its first table word in the same cycle. The next symbol's first descriptor
is then ready at its grant, and the gap
between two symbols is set by the allocation. With the grant in the cycle
after the request, two div4 cycles pass without a group, and a symbol of N
points takes N/4 + 2 div4 cycles at every load from 0 to 8 bits a subcarrier,
while a band plays it in N + CP. The sizes and prefixes that four bands can be
served with are given by the service rule of section 4.4.10. A symbol that
starts from idle waits four cycles for its first descriptor.

4.2.6 Clock gate
~~~~~~~~~~~~~~~~

The wide registers of the mapper (read-ahead queue, descriptor data, group
stage data, output data and tags, held table-port data) are clocked through
one ``dmx_clock_gate`` with ``scan_en`` as its test enable. Its enable is
high while a symbol waits for its grant or is being mapped, while a group is
in the output stage, while ``tbl_request`` is high and while a table access
is in progress. The state, the valid flags, the counters and the enable
logic run on the ungated ``clk_div4``, so ``map_valid`` is low whenever the
gate is closed.

4.2.7 Reference model
~~~~~~~~~~~~~~~~~~~~~

The model (``dmx_model.frontend``) takes the payload as a list of bytes with
band and start flag, the 2,048 entries and the band configuration, and
returns the symbols that reach the IFFT (band, size code, limited CP and the
N values in subcarrier order) with the drop, short and long counters. It
follows sections 4.1.5, 4.2.1 and 4.2.2 bit for bit, with the band enables
held for the whole stream and the withdrawn symbols given as a list. It
checks its levels against a rectangular grid built in floating point. A
helper builds a payload for a list of symbols, with random bits and the exact
byte count or a given number of bytes more or fewer.

4.2.8 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench (tests/unit/frontend) drives the payload port with random
gaps, grants slots after random delays, loads the whole table through the
table port, reads part of it back and keeps reading and rewriting entries
with their own values during the stream. It compares every group, tag and
slot with the model in order, and checks the counters at the end, the
allocation size and CP, the one-band request and the six-cycle bound of every
table access. The cases are listed below.

============  ===============================================================
Case          Purpose
============  ===============================================================
mixed         random sizes, CPs and tables (bit counts 0 to 15), random
              payload errors, gaps on 30% of cycles
backpressure  512 points at 8 bits, grants delayed up to 600 cycles, no gaps,
              the FIFO must hold data back for at least 1,000 core cycles
drops         band 2 disabled, six requests withdrawn, bytes ahead of the
              first symbol, payload errors
dense         200 symbols of 64 points at QPSK, continuous stream, grant in
              the cycle after the request (18 div4 cycles per symbol)
edges         byte-aligned, random, zero-bit and BPSK bands with one or two
              extra bytes and one missing byte
rateN_B       N = 64, 128, 256 or 512 points at B = 0 to 8 bits a subcarrier
              on every band (36 cases), continuous stream, grant in the
              cycle after the request, every symbol within N/4 + 2 div4
              cycles of the next
reconfig      bands 0 and 1 at 4 bits switch between (64, CP 13) and
              (128, CP 23), and between (128, CP 40) and (64, CP 9), at
              random div4 cycles, symbols of either size, every symbol's
              size and CP from one configuration in its tags and allocation
============  ===============================================================

``make unit-frontend`` runs every case with seeds 1 and 2 in Verilator, and
``tests/unit/frontend/run.sh four-state`` runs them in the four-state
simulator. ``make unit-frontend-faults`` runs rate64_8 and reconfig on a
copy of the RTL with the chaining read and append rule taken back, and with
the CP taken at the start apart from the size, each of which must fail. The
case of a grant that comes in the same cycle as a disabled band is not
covered, nor are mixed sizes under the per-symbol bound or reconfig with
delayed grants.
