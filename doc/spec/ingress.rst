.. ============================================================================
.. ingress.rst : payload ingress, FIFO and unpacker, unit specification
.. ============================================================================

4.1 Payload Ingress, FIFO and Unpacker
--------------------------------------

The front end (``dmx_front_end``) takes the payload bytes at the west edge and
delivers mapped subcarriers to the IFFT. Its core-side half is the ingress
(``dmx_ingress``), which registers the payload port and packs bytes into 64-bit
words, and the write side of the payload FIFO (``dmx_payload_fifo``), a
128x64 register file written on ``clk_core`` and read on ``clk_div4``. Its
div4 half is the unpacker (``dmx_unpacker``), which turns the words back into
a bit stream and finds the symbol boundaries, and the mapper of section 4.2.

4.1.1 Ports
~~~~~~~~~~~

The ports of ``dmx_front_end`` are listed below. Vectors with a band index hold
band b in the b-th slice.

===================  =====  ======  ======  ======================================================
Port                 Dir    Width   Clock   Function
===================  =====  ======  ======  ======================================================
clk_core             in     1               ingress and FIFO write side
clk_div4             in     1               FIFO read side, unpacker, mapper, table macros
reset_core           in     1       core    synchronous reset of the core-side control
reset_div4           in     1       div4    synchronous reset of the div4-side control
reset_entry          in     1       core    core reset synchronizer output, clears ``pl_ready``
core_phase           in     2       core    position of the core cycle in the div4 period
scan_en              in     1               test enable of the mapper clock gate
pl_data              in     8       core    payload byte
pl_band              in     2       core    band of the symbol, read on its first byte
pl_sos               in     1       core    first byte of a symbol
pl_valid             in     1       core    byte offered
pl_ready             out    1       core    byte accepted when high together with ``pl_valid``
port_closed          in     1       div4    payload port held closed after a core reset (4.7.5)
cfg_band_enable      in     4       div4    band enables
cfg_band_size        in     8       div4    size code per band
cfg_band_cp          in     28      div4    CP field per band, 7 bits each
alloc_request        out    4       div4    slot request of the waiting symbol's band
alloc_size           out    2       div4    size code of the waiting symbol
alloc_cp             out    7       div4    limited CP of the waiting symbol
alloc_grant          in     4       div4    one-cycle grant per band
alloc_slot           in     40      div4    {slot, base word} per band, valid with its grant
map_valid            out    1       div4    group valid
map_first            out    1       div4    first group of a symbol
map_last             out    1       div4    last group of a symbol
map_band             out    2       div4    band, held from the first group to the next
map_size             out    2       div4    size code, held as ``map_band``
map_cp               out    7       div4    CP limited to N/4, held as ``map_band``
map_slot             out    10      div4    {slot, base word} of the grant, held as ``map_band``
map_u0, map_l0       out    32 x 2  div4    X[k] and X[k + N/2], {I, Q}
map_u1, map_l1       out    32 x 2  div4    X[k + 1] and X[k + 1 + N/2], {I, Q}
tbl_request          in     1       div4    table access, held until ``tbl_done``
tbl_write            in     1       div4    write when high, read when low
tbl_index            in     11      div4    table entry, band x 512 + k
tbl_write_data       in     16      div4    entry to write, bits 15:12 ignored
tbl_done             out    1       div4    one-cycle end of the access
tbl_read_data        out    16      div4    entry read, valid with ``tbl_done``
st_drops             out    64      div4    dropped symbols, 16 bits per band
st_short_errors      out    32      div4    short payload errors, 8 bits per band
st_long_errors       out    32      div4    long payload errors, 8 bits per band
===================  =====  ======  ======  ======================================================

``alloc_cp`` is not part of the mapper interface of section 3. The symbol
buffer's allocator needs the prefix at the grant (section 4.4.3), so the
mapper drives it with the value that it later sends on ``map_cp``.

4.1.2 Payload port
~~~~~~~~~~~~~~~~~~

A byte is transferred in every core cycle in which ``pl_valid`` and
``pl_ready`` are both high. Each symbol arrives as whole bytes in order, with
``pl_sos`` on its first byte, and ``pl_band`` on that byte gives the band of
the whole symbol. ``pl_band`` is ignored on the other bytes. The source may
lower ``pl_valid`` at any time.

Every port input is registered in the first stage, and ``pl_ready`` comes
straight from a flop, so the port has a full cycle against the 424 ps budget
at each side. ``pl_ready`` is cleared by ``reset_entry`` and ``reset_core``,
so it is low in a core reset from the edge given in section 2.3, and it stays
low after the core reset until the first configuration copy after it has
loaded the shadows. It is registered from the FIFO room flag and the inverse
of ``port_closed`` of the core port (section 4.7.5), which that copy clears in
the div4 cycle that loads the shadows. ``pl_ready`` therefore rises at the
first core edge after that div4 edge, and the first byte is taken at the
second. From then on it is high whenever the FIFO has room for seven more
words (section 4.1.4).

A source can offer its first symbol from the first core cycle after the core
reset and loses none of it, because every symbol that the port takes meets
the band enables of that copy. A symbol of a band that the copy leaves
disabled is dropped whole and counted (section 4.1.6). A symbol that the core
reset cut is lost, and bytes ahead of the first symbol start after the reset
are dropped without a count (section 4.1.5). ``hresetn`` alone does not close
the port. In release 1.2 ``pl_ready`` rose two core cycles after the core
reset, before the copy, and symbols sent in that window were dropped.

4.1.3 FIFO word
~~~~~~~~~~~~~~~

The ingress packs up to seven bytes of one symbol into a FIFO word, in the
format given below. A word never holds bytes of two symbols.

==========  ======  =============================================================
Bits        Field   Meaning
==========  ======  =============================================================
55:0        bytes   byte i at bits 8i + 7 : 8i, in arrival order
58:56       count   number of bytes, 1 to 7
59          sos     byte 0 is the first byte of a symbol
61:60       band    ``pl_band`` of byte 0, meaningful when ``sos`` is set
63:62       zero
==========  ======  =============================================================

Byte lanes at and above ``count`` hold stale bytes, and the unpacker masks
them. A word is closed and written in any of the cases below:

* the seventh byte arrives, and the word is closed with it,
* a byte with ``pl_sos`` arrives while the word holds bytes, and the word is
  closed without it (the byte starts the next word),
* a core cycle passes with ``pl_ready`` high and no byte offered
  (``pl_valid`` low) while the word holds bytes.

The last rule writes the tail of a symbol as soon as the source pauses, so it
is never held back by the absence of the next symbol. A core cycle with
``pl_ready`` low keeps the word open, whether the source holds its byte or
lowers ``pl_valid``, so under backpressure the FIFO fills with words of seven
bytes, short only at the end of a symbol. A source with frequent gaps of its
own therefore gives short words. A source that leaves a gap after every byte
gives a word per byte, and the read side takes one word per div4 cycle, so
``pl_ready`` paces such a source to one byte per div4 cycle.

4.1.4 Payload FIFO
~~~~~~~~~~~~~~~~~~

The FIFO is a ``dmx_regfile_128x64`` with its write port on ``clk_core`` and
its read port on ``clk_div4``. The pointers are 8 bits wide (7 address bits
and a wrap bit) and are not Gray coded. They cross between the two related
clocks as timed single-period transfers (rows 1 to 3 of table 2-1):

* The write pointer advances at the edge that writes the word. A published
  copy loads the write pointer at the edge that ends a core cycle with
  ``core_phase`` = 3, which is a div4 edge, so it holds for a whole div4
  period and never includes a word that is written at the same edge. A plain
  div4 flop takes the published copy at every div4 edge, so that the read
  side logic starts from a div4 register.
* The read pointer is a div4 register. A plain core flop takes it at every
  core edge, and the room check starts from that copy.

The read side keeps one head word in the macro's read register, which holds
while the macro is not enabled. A new word is read in a div4 cycle in which
the head is empty or is taken, and the FIFO is not empty by the div4 copy of
the published pointer. A word is therefore read at least two div4 edges after
the edge that wrote it.

The room flag is registered and ``pl_ready`` is registered from it, so a
decision reaches the port two core cycles after the pointer copies that it
used. The room check is ``write pointer - read pointer copy <= 121``. The
seven words of room that it keeps cover the words that can still be written
after the decision, each byte closing at most one word:

==============================================================  =======
Source                                                          Words
==============================================================  =======
word register between the packer and the macro                  1
packer                                                          1
byte in the port register                                       1
bytes accepted at the two edges before ``pl_ready`` falls       2
margin                                                          2
Total                                                           7
==============================================================  =======

The lag of the read pointer copy only hides free room. A full FIFO holds 128
words, up to 896 bytes.

4.1.5 Unpacker
~~~~~~~~~~~~~~

The unpacker holds the payload of the current symbol as a bit stream in a
120-bit buffer. Byte j of the symbol gives stream bits 8j to 8j + 7, bit i of
the byte being stream bit 8j + i, so the least significant bit comes first.
The buffer holds the next stream bit at bit 0, and the mapper sees its low 32
bits and its bit count.

In each div4 cycle the unpacker can append the head word above the bits that
it holds and the mapper can take one group's bits (up to 32) from the bottom.
The head word is appended when it belongs to the current symbol and fits
beside the bits held, that is when the bits held and the word's bytes together
are at most 120 bits. Both shifts use amounts that are known at the start of
the cycle, and the mapper's decision only selects between them. With full
words this sustains 32 bits per div4 cycle.

The symbol boundaries are handled as follows:

* A word with ``sos`` set is never appended to a running symbol. It stays at
  the head until the mapper starts the next symbol with it (section 4.2.1),
  which loads it into the empty buffer.
* When the mapper takes the last group of a symbol, the buffer is cleared, so
  the rest of the current byte is discarded. The following words up to the
  next word with ``sos`` are dropped. If at least one whole byte was left in
  the buffer, or a word was appended in that cycle, or a word is dropped
  afterwards, one long error is counted for the band of the symbol.
* When the mapper needs more bits than the buffer holds and the head word has
  ``sos`` set, no more bits of the symbol can arrive. The mapper sends the
  rest of the symbol as zeros and counts a short error (section 4.2.2), and
  the buffer is cleared.
* Words ahead of the first start of a symbol after reset are dropped without
  a count.

A long error is therefore counted exactly when the symbol's bytes exceed
ceil(S / 8), where S is the number of bits that its table entries use. A
symbol whose entries use no bits at all still carries its start byte, which
counts as a long error.

4.1.6 Status
~~~~~~~~~~~~

The counters below saturate and clear only on ``reset_div4``.

=================  =====  ===========================================================
Counter            Bits   Counts, per band
=================  =====  ===========================================================
st_long_errors     8      symbols followed by at least one byte that they did not use
st_short_errors    8      symbols ended by the next start before all their bits came
st_drops           16     symbols dropped whole because their band was disabled
=================  =====  ===========================================================

4.1.7 Timing
~~~~~~~~~~~~

Every core-side stage is one flop to flop step of at most an 8-bit addition
and a compare, or a byte multiplexer. The two pointer transfers are plain
flops at the receiving side, as section 2.2 asks for paths that are timed over
one core period. On the div4 side the longest path runs from the mapper's
registered group descriptor through the bit-count compare to the buffer
update and the FIFO read enable. Synthesis at the SS corner against 75% of
both periods of the 1.0625 GHz grade (706 ps and 2,824 ps) met both clocks
by its layout estimate.

The cell counts of that synthesis, with the hierarchy kept, are given below
against the planned budget. The mapper is over its share, mostly in the four
level and gain stages and the read-ahead queue. The whole front end is
7,000 cells when it is synthesized flat.

=============================================  ========  ========
Part                                           Cells     Budget
=============================================  ========  ========
ingress and FIFO control                       500       1,500
unpacker                                       3,090     3,000
mapper, table control and level stages         4,430     3,000
=============================================  ========  ========

These figures rest on the abstract timing views of the register file and
the table macros and are estimates.
