.. ============================================================================
.. buffer.rst : symbol buffers, unit specification
.. ============================================================================

4.4 Symbol Buffers
------------------

Each band has its own symbol buffer (``dmx_symbol_buffer``), which stores the
time samples that the IFFT delivers and plays them with their cyclic prefix,
one sample per div4 cycle. The four buffers and the playback control
(``dmx_playback_control``) form ``dmx_buffer_bank``. A buffer owns four
256x64 macros clocked by ``clk_div2``. Its allocator and reader run on
``clk_div4`` and its writer on ``clk_div2``.

4.4.1 Ports
~~~~~~~~~~~

The ports of ``dmx_buffer_bank`` are listed below. Vectors with a band index
hold band b in the b-th slice.

===================  =====  ======  ======  ===================================================
Port                 Dir    Width   Clock   Function
===================  =====  ======  ======  ===================================================
clk_div2             in     1               macros, writers, prefetch registers
clk_div4             in     1               allocators, readers, outputs
reset_div2           in     1       div2    synchronous reset of the writers' control
reset_div4           in     1       div4    synchronous reset of the allocators and readers
div2_first           in     1       div2    1 in the div2 cycle that begins with a div4 edge
scan_en              in     1               not used, the unit has no clock gates
cfg_band_enable      in     4       div4    band enables from the configuration shadow
ifft_valid           in     1       div2    IFFT output word valid
ifft_first           in     1       div2    first word of a symbol
ifft_last            in     1       div2    last word of a symbol
ifft_band            in     2       div2    band of the word
ifft_size            in     2       div2    not used, the slot tag decides the address
ifft_slot            in     10      div2    {slot, base word} from the allocation
ifft_u, ifft_l       in     32 x 2  div2    x[t] and x[t + N/2], {I, Q}
alloc_request        in     4       div4    slot request per band, held until granted
alloc_size           in     2       div4    size code of the requested symbol
alloc_cp             in     7       div4    CP field of the requested symbol
alloc_grant          out    4       div4    one-cycle grant per band
alloc_slot           out    40      div4    {slot, base word} per band, valid with its grant
band_sample          out    128     div4    played {I, Q} per band, zero when not playing
band_playing         out    4       div4    band is playing, aligned with band_sample
tx_active            out    1       div4    some band is playing, aligned with band_sample
st_underruns         out    64      div4    zero samples sent in underrun, 16 bits per band
===================  =====  ======  ======  ===================================================

``alloc_cp`` is an addition to the allocation interface. The mapper must
drive it with the value that it later sends on ``map_cp``, because the
allocation is the only path by which a symbol's prefix reaches the buffer.

4.4.2 Slots
~~~~~~~~~~~

Macro s of a band is slot s, and the four slots are used as a ring. A slot
holds whole symbols of one size and one CP, stored back to back from word 0.
A symbol of N points occupies N/2 words, so a slot holds 8 symbols of 64
points, 4 of 128, 2 of 256 or 1 of 512. Symbol i of a slot (i from 0) starts
at base word i x N/2. Word base + w holds the IFFT's output cycle w, the upper
half (bits 63:32) x[t] and the lower half x[t + N/2], where t is w
bit-reversed over log2(N) - 1 bits.

Every slot is in one of four states, given in the table below.

=======  ==========================================================================
State    Meaning
=======  ==========================================================================
free     holds nothing that is still to be played, after a restart or once played
open     takes further symbols, at most one slot of a band is open
closed   takes no further symbol, is read once all its symbols are written
=======  ==========================================================================

A slot is ready when it is closed, holds at least one symbol and none of its
symbols is pending. A symbol is pending from its grant until its last word is
written. Each slot keeps the number of its symbols, their size code, their CP
(limited to N/4 at the grant), the sum of N + CP over its symbols and its
count of pending symbols.

4.4.3 Allocation
~~~~~~~~~~~~~~~~

A cursor points at the slot that takes the next symbol. A request of band b is
granted in a div4 cycle in which all of the following hold:

* the band is running (section 4.4.7) and ``cfg_band_enable[b]`` is 1,
* no grant was given to the band in the previous cycle,
* the cursor slot is free, or it is open and holds symbols of the requested
  size and limited CP and is not closing in this cycle.

The grant is registered, so it comes at least one cycle after the request.
``alloc_slot`` carries the cursor slot and the base word i x N/2, where i is
the number of symbols already in the slot. A grant that fills the slot closes
it and moves the cursor to the next slot of the ring. A closed slot is never
granted and an open slot is never read, so a symbol is never written over one
that is still to be played.

The open slot closes, and the cursor moves on, in either case below:

* the request is for a symbol of another size or CP,
* the samples ahead of the reader are fewer than the close guard of the
  slot's size, given in the table below.

The samples ahead are those that the reader plays before it needs the open
slot: the rest of the symbol that it plays, prefix included, and every symbol
not yet started in the closed slots from the read pointer up to the cursor,
with their prefixes, whether they are written yet or not. A stopped or
waiting reader has none of the first part. Each slot keeps the sum of N + CP
over its symbols, and the reader keeps the samples of the symbols that it has
already started in the slot of the read pointer, so the count needs no
multiplier.

A symbol of N points is counted written N/4 + 141 div4 cycles after its
grant (N/4 + 2 cycles of mapping, the IFFT and the writing of N/2 words). The
time does not depend on the sizes of the other bands' symbols, because the
mapper starts a symbol only at its grant and the IFFT keeps the order. It
grows by every cycle in which the IFFT holds (section 4.3.7) while the symbol
is in it, which happens when ``map_valid`` is low inside a later symbol (a
payload pause with the FIFO empty, or a table access), and by up to two
cycles for a symbol that starts from idle. The close guard is the time
without holds and 16 cycles more. A symbol granted into an open slot is
therefore written before the reader reaches the slot, and the slot is ready
the moment that the reader needs it, as long as the holds in its time in the
IFFT add up to 16 cycles or less. Beyond that the reader waits for the slot,
and the wait is counted as an underrun. The samples ahead reach 1,919 at most
(three slots of 640 and no symbol in play), and are counted in 12 bits.

=====  =============  ===========================
N      Written after  Close guard (samples ahead)
=====  =============  ===========================
64     157            173
128    173            189
256    205            221
512    269            285
=====  =============  ===========================

A slot of 512 points holds one symbol and is closed by its grant, so its
guard never acts. Release 1.0 closed the open slot whenever the reader was
waiting, and otherwise at 160 ready words ahead, counting only written slots
and no prefixes. At 64 points three slots of one symbol never reach 160
words, so such a band kept one symbol a slot, four in its ring, and its next
request waited for a free slot while the mapper idled (section 4.4.10).

4.4.4 Writer
~~~~~~~~~~~~

The writer of band b takes every ``ifft_valid`` cycle with ``ifft_band`` = b.
It counts the output cycles w of the symbol from 0 at ``ifft_first`` and
writes {``ifft_u``, ``ifft_l``} at word ``ifft_slot[7:0]`` + w of macro
``ifft_slot[9:8]``. At ``ifft_last`` it inverts its symbol-written toggle and
holds the slot number in a register. The div4 side compares the toggle with a
copy of it (transfer 5 of Table 2-1) and then lowers the pending count of that
slot. The IFFT's symbols are at least 32 div2 cycles long, so a toggle holds
for at least 16 div4 cycles.

4.4.5 Reader
~~~~~~~~~~~~

The reader plays a symbol of N points and limited prefix CP as the times
N - CP to N - 1 followed by 0 to N - 1, one sample per div4 cycle. Time t is
read from word base + bitreverse(t mod N/2) over log2(N) - 1 bits, the upper
half for t < N/2 and the lower half otherwise. The symbols of a slot are
played in order, and the slots in ring order. The last sample of a slot's last
symbol frees the slot.

At the end of a symbol the reader starts the next one in the following cycle
if the slot of the read pointer is ready. Otherwise it is in underrun. It sends
zeros, counts each of them in ``st_underruns`` and starts the next symbol in
the cycle after its slot becomes ready. The count saturates at 65,535 and is
cleared only by ``reset_div4``. It is counted when the reader decides the
sample, so it leads ``band_sample`` by two div4 cycles.

4.4.6 Read timing
~~~~~~~~~~~~~~~~~

The read takes three div4 cycles from the reader's time counter to
``band_sample``, and the single-port macro is shared with the writer as shown
in the table below. Cycle k is the div4 cycle in which the reader holds time
t of a symbol.

==========  =========================  ========================================================
div4 cycle  div2 cycle                 Action
==========  =========================  ========================================================
k           both                       address of t formed from the time counter
k + 1       div2_first = 1             address, macro number and enable held in div4 registers,
                                       macro enabled for the read at the edge that ends the cycle
k + 1       div2_first = 0             read word on the macro output, half selected
k + 2       both                       prefetch register (div2) holds the sample, loaded at the
                                       div4 edge only (phase rule, transfer 7 of Table 2-1)
k + 3       both                       ``band_sample`` holds the sample
==========  =========================  ========================================================

``band_playing`` and ``tx_active`` follow the same pipeline, so all three
change in the same cycle. The reader reads only ready slots, and the writer
writes only slots with pending symbols, so the two never enable one macro in
the same div2 cycle. The write has priority in the macro's port multiplexer.

4.4.7 Start, stop and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A band is running while it may be granted symbols. It becomes running with an
empty ring (all slots free, cursor and read pointer at slot 0) in the first
div4 cycle in which ``cfg_band_enable[b]`` is 1, its reader is stopped and no
symbol of the band is pending. Symbols granted before a disable are therefore
all written before the ring is emptied, and none of them is played after the
enable. Until then the band grants nothing.

A running band that is not playing starts at the first div4 cycle in which it
has a ready slot and either every other enabled band that is not playing has
one too, or its own ring is full. The ring is full when the cursor slot is
closed. Slots close in ring order and a band frees none before it plays, so
the cursor slot of a waiting band is closed only when all four slots are, and
the band can take no further symbol. Bands that are enabled together therefore
start in the same cycle as long as every one of them is sent its first symbol
before another's ring is full. A band that is enabled while others are
already playing starts as soon as it has a ready slot, unless another enabled
band that is not playing has none.

A band that starts on a full ring starts alone. Its reader frees the first
slot once it has played that slot's symbols, the request that waited for the
ring is granted, and the mapper goes on to the symbols behind it, among them
the first symbols of the bands still waiting. These bands start later by the
same rule, and they are not in step with the band that started alone. The
table below gives the number of symbols that fill the ring of a waiting band.
It does not depend on the CP. With the CP limited to N/4, the samples ahead
of a 64-point band reach its close guard only with three symbols, and those of
a 128-point band only with two.

======  ===========================  ===========================
N       Symbols per slot (0 to 3)    Symbols that fill the ring
======  ===========================  ===========================
64      1, 1, 1, 8                   11
128     1, 1, 4, 4                   10
256     1, 2, 2, 2                   7
512     1, 1, 1, 1                   4
======  ===========================  ===========================

An enabled band that is never sent a symbol holds back the other waiting bands
until their rings are full. A band that has been sent fewer symbols than fill
its ring keeps them until the missing band has a ready slot, is disabled, or
further symbols fill the ring. In that time ``band_playing`` of the waiting
bands is 0, no underrun is counted and ``pl_ready`` stays high, because the
symbols are held in the ring and not in the payload FIFO.

A disable (``cfg_band_enable[b]`` = 0) stops grants at once. A playing reader
finishes the symbol that it plays, or stops at once in underrun, and then
sends four zero samples with ``band_playing`` still 1 so that the band clip
takes a zero before its clock stops. ``band_playing`` is 0 from the next cycle.
An enable that comes back before the reader has stopped does not cancel the
stop. The band restarts as above once the stop is complete.

``band_playing[b]`` is 1 from the cycle in which the band's first sample is on
``band_sample`` to the last of the four zeros after a stop, underruns
included. ``tx_active`` is 1 exactly in the cycles in which some bit of
``band_playing`` is 1.

4.4.8 Reference model
~~~~~~~~~~~~~~~~~~~~~

The model (``dmx_model.buffer``) gives a band's sample stream from its first
played sample when no underrun occurs. For symbols of size N, prefix field CP
and samples x, the stream is x[N - CP'] .. x[N - 1], x[0] .. x[N - 1] for each
symbol in order, where CP' is CP limited to N/4. It also gives the word and
half that hold time t, the words in the IFFT's output order, and a replay of a
symbol from slot words by the reader's address rule.

The schedule model (``dmx_model.schedule``) follows the allocation, the rings
and the readers cycle by cycle, with a mapper that takes N/4 + 2 cycles a
symbol, the grant-to-written times of section 4.4.3, the payload FIFO and a
source at a given rate. The source sends the symbols in a given order of
bands, which can be the playing order of section 4.4.10 or any other. The
model gives each band's underruns, the cycle of the first, the cycle of its
start and whether it started on a full ring, under the rule of this release
(the default) or of release 1.0 or 1.1. A run in which no symbol is granted
and no reader starts a symbol for 4,000 div4 cycles, while symbols are left,
ends and is reported as stopped.

4.4.9 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench drives the bank from a mapper that requests a slot only
once the previous symbol is mapped, as section 4.2.1 gives, maps a symbol in
N/4 div4 cycles, and an IFFT with the latency of section 4.3.6 (273 div2
cycles). Up to release 1.0 it requested while the previous symbol was still
being mapped and took 300 div2 cycles. On the 1.1 rule its stop and disable
scenarios then played gaps of 16 to 42 zeros, because its grants came up to
N/4 + 14 cycles earlier than the written time that the close guard assumes. A checker compares
every played sample with the model, walks each playing period symbol by
symbol, matches every zero sample with ``st_underruns``, and checks
``tx_active``, the common start, the restart rule and the single-port rule.
The scenarios are listed below.

==============  ========================================================================
Scenario        Stimulus and pass condition
==============  ========================================================================
continuous512   four bands, 512 points, CP 40, source never idle, back-pressure.
                No gap once started.
mixed           one band, random sizes and CP fields 0 to 127. No gap once started.
continuous64    four bands, 64 points, CP 16, source never idle. No gap once started.
stop            two bands, source stops after 12 symbols each. Underrun count
                matches the stream and saturates at 65,535.
disable         four bands, band 1 disabled in mid-symbol and enabled later.
                Stop at a symbol boundary, restart with the first symbol granted
                after the enable.
reenable        band 2 at 512 points, disabled 10 cycles after a symbol enters the
                IFFT and enabled 190 cycles later, while the reader plays.
reenable_idle   as reenable, with the reader in underrun at the disable, so the
                restart waits for the pending symbols.
==============  ========================================================================

4.4.10 Service rule
~~~~~~~~~~~~~~~~~~~

Four bands of any sizes from 64 to 512 points are played without underrun,
at two converter samples per core cycle, under the conditions below.

* Every band's CP is at least 16 samples, or at least 8 when the four bands
  have one size. A band keeps its size and CP while it plays.
* The bands are enabled together, and the table port is idle while they play.
* The source offers the symbols in playing order and is never idle while
  ``pl_ready`` is high. The next symbol belongs to the band whose symbols sent
  so far have the least playing time (N + CP each), the higher band first on a
  tie, starting with the first symbol of every band.

The rule follows from the mapper's rate, the lead that each band needs and the
lead that its ring can hold. The mapper takes N/4 + 2 div4 cycles at every
load (section 4.2.5) for a symbol that the band plays in N + CP, so a band
needs exactly a quarter of the mapper at CP 8 for every N, because
N/4 + 2 = (N + 8)/4. At CP 8 the mapper therefore has no spare cycle, a band keeps the
lead that it had when the bands started, and a hold of two cycles already
costs samples. Bands of one size are mapped in strict rotation and need little
lead, which is why equal sizes are served from CP 8 while nothing holds the
mapper.

Mixed sizes reach the mapper in uneven pieces. A 512-point symbol holds the
mapper for 130 cycles, in which a 64-point band plays almost two symbols, and
a source in playing order sends the symbols of bands whose periods are in
phase one after another. A band must hold the time from grant to written
(N/4 + 141) plus the longest time that the mapper spends on the other bands
between two of its symbols. For a 64-point band beside three 512-point bands
that is 157 and 390 cycles, about seven of its symbols at CP 16. Its ring can hold that only if
its slots take several symbols each, which the close guard of section 4.4.3
allows as soon as the samples ahead cover the guard. The lead itself is built
in the first symbols, from the mapper time that the bands leave spare, which
is (CP - 8)/4 cycles a symbol.

No closed form was found for the smallest CP, so the rule rests on the
schedule model of section 4.4.8, which follows the allocation, the rings and
the readers cycle by cycle with the grant-to-written times of the RTL and no
holds. With the source above and the payload port at 256-QAM (N bytes a
symbol), it plays every one of the 256 assignments of the four sizes to the
bands at CP 16 with no underrun, and 300 random mixes of sizes, CP fields
from 16 to 127 and loads of 2 to 8 bits as well. At CP 12 it finds underruns
in 20 of the 256 assignments, and at CP 8 in 168, though in none with four
equal sizes. The figures are the same under the rules of releases 1.1 and
1.2 (``service_rule.py``), because no ring of these runs is full before the
common start. The ``mixed`` bench run plays two of the assignments on the RTL
(Marietta-DMX Verification, section 3).

The payload port carries the source at 256-QAM. A band needs N/(N + CP) bytes
a div4 cycle, less than one, and the port takes four, one a core cycle. While
a symbol waits for its grant, the FIFO of section 4.1.4 holds the bytes behind
it and ``pl_ready`` paces the source.

The conditions guard against the following hazards, which the rule excludes
rather than the design. A table access costs the mapper up to two cycles and
holds the IFFT, so accesses during play take mapper time that the rule has
no spare for and, eight or more within one symbol's time in the IFFT, exceed
the close guard's spare. A size or CP change within a band closes its open
slot early, and a band that starts on a small symbol ahead of a large one can
wait for the large one. A source that sends one band's symbols until its ring
is full before another enabled band's first symbol starts that band alone
(section 4.4.7). The other bands then start later and out of step, and their
lead is built from the mapper time that is left once the first band plays, so
the rule no longer covers them. In 200 random orders of four bands the
schedule model plays every symbol, and 134 of the orders have underruns
(``start_rule.py``, seed 12).

