.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

==============================
Marietta-DMX Design Review
==============================

1. Scope
========

The implementation plan was reviewed before design work by reading concrete
cases through it: ordinary operation, then limits, errors and mode changes,
then budgets. A second review of the plan added five cases (R1 to R5). Every
finding of Table 2-1 held for the plan and was fixed before or while the RTL
was written. The allocation change of release 1.1 was reviewed the same way
before it was built, with its own cases in Table 3-1, and so were the start
rule of release 1.2 (Table 4-1), the payload port hold of release 1.3
(Table 5-1), the macro clock gates of release 1.4 (Table 6-1), the
1.25 GHz grade of release 1.5 (Table 7-1), the floorplan of release 1.6
(Table 8-1) and the timing correlation and converter window of release 1.7
(Table 9-1). The severity is serious where data is lost or corrupted, or a
target cannot be met, and moderate otherwise.

2. Findings
===========

Table 2-1 lists each finding with its fix and the test or run that covers it.
Run names are those of the top-level testbench (doc/verification.rst).

.. list-table:: Table 2-1. Review findings
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - Four bands at 512 points, CP 32, continuous payload: the writer gains 64
       cycles per symbol and overwrites samples not yet sent.
     - serious
     - The mapper starts a symbol only after the band's buffer grants room for
       it, and the wait reaches ``pl_ready`` through the FIFO.
     - ``workload``, ``qpsk64``; buffer unit test
   * - O2
     - Radix-2 squared placement needs 188 general products per 256 samples at
       the stage-3 boundary against 128 from one multiplier.
     - serious
     - Radix-2 cubed placement, general rotations only after stages 3 and 6,
       one multiplier per path there.
     - IFFT model against floating point at every size; IFFT unit test
   * - O3
     - A one-cycle core strobe in three of four core phases is never seen by
       div4.
     - moderate
     - Fast-to-slow transfers follow the phase or flag rule of section 2.2 of
       the specification, listed per transfer.
     - ``strobe`` (each core phase); back-end unit test
   * - L1
     - A release synchronizer on ``hresetn`` drops the first AHB write after
       reset.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed as an
       ``hclk`` input.
     - ``hreset`` (write and read-back in the first cycle after release)
   * - L2
     - A table access during ``rst_core_n`` waits for a div4 clock that has
       stopped and stalls the bus.
     - serious
     - Core-side accesses end with ERROR while the core is in reset, waiting
       accesses end with ERROR, table waits are bounded.
     - ``core_reset``, ``table``
   * - L3
     - ``hresetn`` alone during a table write clears the held address and data,
       and table word 0 is written with zeros.
     - serious
     - Held data carries no reset, and a request that the other side has seen
       completes with that data.
     - ``hreset`` (reset in every cycle of the handshake)
   * - L4
     - A disabled band leaves its last clip output in the filter bank, so a
       tone stays in the channel.
     - serious
     - Disable and enable act at a symbol boundary, and the band's input to
       the filter bank is zero before its clock gate closes.
     - ``band_enable``
   * - L5
     - A size change within one band leaves a half that never fills, and the
       band sends zeros for ever.
     - serious
     - Each symbol carries its size and CP, and the buffer allocates whole
       symbols to slots (see R1).
     - ``sizes``
   * - B1
     - Flop dividers with a buffer and a multiplexer put the divided clocks
       over the 420 ps insertion target.
     - serious
     - Divided clocks from ICG cells at the core root, enabled by a counter on
       the core clock.
     - insertion and mismatch script on each routed layout
   * - B2
     - The IFFT needs six general multipliers in a radix-2 squared placement.
     - moderate
     - Radix-2 cubed placement with four multipliers (as O2).
     - cell count per unit at first synthesis (runs/)
   * - B3
     - A core sized from the synthesized netlist exceeds 52% once the flops
       become scan flops.
     - moderate
     - The core is sized from the scan-flop area and the taps.
     - floorplan check in CI
   * - R1
     - 512 points with CP 40 and a never-idle source: the two halves swap
       while symbol 12 is still being written, or 112 zeros are sent.
     - serious
     - Each band's four macros form a ring of four slots. A slot being written
       closes at the next symbol boundary once the reader starts its last ready
       symbol, and a symbol is granted only a free slot.
     - ``workload`` (CP 40); buffer unit test
   * - R2
     - The budget loop raises the threshold when the final clip dominates and
       locks at the maximum.
     - serious
     - When the sum exceeds the margin, the threshold is lowered if the final
       clip's quarter exceeds the band's own excess, and raised otherwise.
     - ``strobe`` (convergence from both ends of the range)
   * - R3
     - A constant payload at full gain reaches 979,200 after the first stage's
       scaling and wraps in 20 bits, reversing the peak's sign.
     - serious
     - Every butterfly and rotator result saturates to 20 bits, and the output
       reduction saturates to 16 bits.
     - ``saturation``; IFFT unit test
   * - R4
     - The asynchronous assertion of the core reset reaches synchronous-reset
       flops untimed, so a table write can half happen.
     - serious
     - A plain flop follows the reset synchronizer, and the domain resets are
       flops on the core root, so assertion and release are both timed.
     - static timing of the reset flops; ``core_reset`` sweep over phases
   * - R5
     - A band enabled while its old symbol is still in the IFFT receives the
       rest of that symbol into its emptied buffer.
     - serious
     - An enable restarts the band only once no symbol of the band is pending
       in the IFFT.
     - ``band_enable`` (enable during the drain); buffer unit test

3. Allocation Change of Release 1.1
===================================

Release 1.0 served four bands of equal size, and a 64-point band beside
larger ones ran dry (M1). Release 1.1 changes when a band's open slot closes
(Marietta-DMX Specification, sections 4.4.3 and 4.4.10). The change was
reviewed from the requirements and the changed sections alone, with a cycle
model written from the text. Table 3-1 lists M1 and the review's findings.
Runs and scripts are those of doc/verification.rst and model/.

.. list-table:: Table 3-1. Findings on the allocation change
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - One 64-point band beside three 512-point bands, CP 16, source in
       playing order: the 64-point band keeps one symbol a slot, its fifth
       request waits 161 cycles for a slot and holds the mapper, and the
       512-point bands run dry at their second symbol.
     - serious
     - The open slot closes when the samples ahead of the reader, prefixes
       and unwritten closed slots included, fall below the grant-to-written
       time of its size plus 16 cycles.
     - ``mixed`` (fails on 1.0, passes on 1.1); ``model/service_rule.py``;
       runs/mixed_sizes.rst
   * - M2
     - The plan referred to a service rule in section 4.4.10 that it did not
       state, and no longer gave any CP condition.
     - serious
     - Section 4.4.10 states the rule, its derivation and the hazards that
       it excludes.
     - this review
   * - M3
     - Four sizes at once, CP 16: a payload pause of 16 cycles inside a
       512-point symbol holds the IFFT, and a 128-point symbol granted with
       exactly its guard ahead is written two cycles late.
     - moderate
     - None in the design. The grant-to-written time grows by every IFFT
       hold, which section 4.4.3 now states, and the service rule asks for a
       source that is never idle while ``pl_ready`` is high.
     - ``mixed`` (never-idle source); pauses not run
   * - M4
     - Table writes every 16 to 19 cycles during play take the mapper's spare
       and the guard's 16 cycles, and bands run dry.
     - moderate
     - None in the design. The service rule asks for an idle table port
       while the bands play, and section 4.4.10 gives the limit of eight
       accesses in one symbol's time in the IFFT.
     - not run
   * - M5
     - Two 64-point bands enabled together, and the source sends twelve
       symbols of band 0 before band 1's first: band 0's ring is full, its
       request holds the mapper, and the common start never comes (1.0 stopped
       at the fifth symbol).
     - moderate
     - S1 (release 1.2). A waiting band whose ring is full starts alone.
       Release 1.1 relies on the service rule's source, which starts with
       the first symbol of every band.
     - ``ring_full``; ``model/start_rule.py``
   * - M6
     - One band changing size or CP in mid-stream, or starting on a 64-point
       symbol ahead of a 512-point one: slots close early, and the band
       plays up to 75 zeros.
     - moderate
     - None in the design. The service rule covers bands that keep their size
       and CP while they play.
     - ``sizes`` (changes with pauses, no underrun expected in its checked
       part); buffer unit test ``mixed``
   * - M7
     - Four bands of one size at CP 8: the mapper has no spare cycle, and one
       two-cycle hold costs two samples.
     - minor
     - None. Section 4.4.10 states that CP 8 serves equal sizes only while
       nothing holds the mapper.
     - not run
   * - M8
     - The buffer unit bench modelled an IFFT of 300 div2 cycles and a mapper
       that requests during the previous symbol, later than the guard
       assumes.
     - minor
     - The stand-in follows sections 4.2.1 and 4.3.6. On the old stand-in
       the 1.1 RTL failed the stop and disable scenarios.
     - buffer unit test, seven scenarios on 1.0 and 1.1
   * - M9
     - A symbol that starts from idle is granted up to two cycles later
       relative to its first group than the bound assumes.
     - minor
     - The two cycles are taken from the guard's spare, which section 4.4.3
       states.
     - ``mixed``


4. Start Rule Change of Release 1.2
===================================

In release 1.1 a band that was not playing started only together with every
other enabled band that was waiting, so one band's full ring could hold the
mapper while another band's first symbol waited behind it in the payload
FIFO. Release 1.2 also starts a waiting band whose ring is full
(Marietta-DMX Specification, sections 4.4.7 and 4.4.10). The change was
reviewed from the interface document, the specification and the RTL of the
bank, the mapper and the IFFT before the RTL was changed, and every state in
which payload could wait for ever while the block is out of reset was read
through it. Table 4-1 lists the findings and the cases that stand as
conditions or as plain behaviour.

The schedule model was run with the full-ring start added. In case M5
(``start_rule.py``) release 1.1 grants eleven symbols of band 0, the last at
cycle 196, and then nothing, so the run is reported as stopped with none of
the 64 symbols played. Release 1.2 starts band 0 alone at cycle 197 and band 1
at cycle 453, and plays all 64 symbols with no underrun. Over 200 random
orders of four bands (seed 12, half of them shuffled symbol by symbol and half
sent in bursts of 1 to 16 symbols, sizes mixed in 100 and equal in 100, CP
fields 16 to 127, 3,000 samples a band) release 1.1 stops in 99 orders, 53
mixed and 46 equal. Release 1.2 plays every symbol of all 200, with a
full-ring start in 117. Its underruns per order are listed below, because a
band whose symbols come late is in underrun by the order alone.

=============  ======  ====================  =======================================
Sizes          Orders  Orders with no zero   Zeros per order (least, median, most)
=============  ======  ====================  =======================================
mixed          100     32                    0, 228, 3,165
equal          100     34                    0, 162, 2,604
=============  ======  ====================  =======================================

The playing-order runs of section 4.4.10 (``service_rule.py``) give the same
figures under both rules. No underrun occurs in the 256 assignments at CP 16
or in the 300 random mixes, and underruns occur in 20 assignments at CP 12 and
in 168 at CP 8. No band of these runs starts on a full ring, so the 1.2 rule
never acts in them and the service rule's conditions are unchanged. The script fails when
the full-ring start is taken out of the model (M5 then stops under 1.2, and
10 of 20 random orders stop). The 18 cases of the top-level testbench send at
most three symbols of a band ahead of the last band's first symbol, fewer
than fill any ring, so their first start is the same under both rules. Their
restarts were not read against the new rule in the model. On the 1.2 RTL all
fourteen runs of the top-level testbench and the seven scenarios of the
buffer unit testbench pass. The runs ``ring_full`` and ``random_order``
stopped on the 1.1 RTL and play every symbol on 1.2 (runs/start_rule.rst).

.. list-table:: Table 4-1. Findings on the start rule change
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A source sends one enabled band's symbols until its ring is full
       before another enabled band's first symbol (M5: two 64-point bands,
       twelve symbols of band 0 first). The full ring's request holds the
       mapper, the other band's first symbol stays in the FIFO, and the
       common start never comes, so the lane stops until a reset.
     - serious
     - A waiting band with a ready slot also starts when its ring is full.
       ``dmx_symbol_buffer`` gives ``ring_full`` = ``slot_used[cursor]`` and
       ``slot_closed[cursor]``, and ``dmx_playback_control`` starts
       ``start_ready & ({4{all_ready}} | ring_full)``. A request waits for
       more than a few cycles only on a closed cursor slot or a band that is
       not running, and a waiting band's cursor slot is closed only when all
       four slots are, so the held request is granted once the band has
       played its first slot.
     - ``ring_full``, ``random_order``; ``model/start_rule.py``
   * - S2
     - The proposal lets a band that starts after a full-ring start begin
       as soon as it has a ready slot. The proposed RTL keeps the common
       start among the bands still waiting, so two such bands start
       together, and a checker written from the proposal would fail them.
     - minor
     - Section 4.4.7 states that the later bands start by the same rule.
       The bench's start check accepts a band that starts alone only with a
       full ring. Whether the bands still waiting then start together is
       seen only by the exact comparisons of the other runs.
     - ``random_order``, ``ring_full``
   * - S3
     - The top-level reference model (``dmx_model.top``) starts every
       enabled band in one cycle, so it cannot give the expected output of
       a run with a full-ring start.
     - moderate
     - The generator takes each band's start cycle from the schedule
       model, or the bench checks those runs band by band from each band's
       first sample.
     - ``ring_full``, ``random_order``
   * - S4
     - A band is enabled and never sent a symbol. Another band that has
       been sent fewer symbols than fill its ring (10 at 64 points) keeps
       them. ``band_playing`` and ``tx_active`` stay 0, no underrun is
       counted and ``pl_ready`` stays high.
     - moderate
     - None in the design. This is not a stop, because the port takes every
       further symbol and the band starts with the symbol that fills its
       ring, the missing band's first symbol or the missing band's disable.
       Section 4.4.7 states the rule and the number of symbols that fill a
       ring at each size.
     - ``model/start_rule.py`` (10 symbols kept, 11 played); not run on the
       RTL
   * - S5
     - A band is disabled while its symbol waits for a grant, or while it
       holds back the common start.
     - none
     - None needed. The mapper drops the symbol, withdraws the request and
       goes on (section 4.2.1). A disabled band no longer holds back the
       start of the others.
     - ``band_enable``; mapper unit test ``drops``
   * - S6
     - A band is enabled again during its stop and drain, or its symbol
       waits for a grant while the band restarts.
     - none
     - None needed. The stop ends after one symbol and four zeros, and the
       restart waits only for the pending symbols, which the IFFT writes
       (S8). The request is then granted into the empty ring.
     - ``band_enable``; buffer unit tests ``disable``, ``reenable``,
       ``reenable_idle``
   * - S7
     - A band changes size or CP while it waits or plays.
     - none
     - None needed. The change closes the open slot and moves the cursor,
       so the request meets a free slot or a full ring, which S1 or the
       reader clears. A waiting band that changes at every symbol fills its
       ring in four symbols and starts alone. The underruns of M6 stand.
     - ``sizes``
   * - S8
     - The IFFT holds while the mapper waits for a grant, and a reader waits
       for a symbol that is still in the IFFT.
     - none
     - None needed. ``dmx_ifft`` holds only while a symbol is open and
       ``map_valid`` is low, and the group with ``map_last`` closes it. The
       mapper requests only after the last group of the previous symbol,
       and every granted symbol sends all N/4 groups, as zeros once the
       next symbol's first word is at the head. The drain counter (275 div2 cycles, loaded at
       every group) keeps the pipeline running, so every symbol in the IFFT
       is written while the mapper waits. The only hold with symbols inside
       is a source pause in a granted symbol, which ends with the next byte
       (M3).
     - RTL read; ``mixed``
   * - S9
     - A table access while a request is held.
     - none
     - None needed. No symbol is open in the IFFT while the mapper waits,
       so the access delays only the read-ahead of the waiting symbol, and
       it ends three cycles after it is seen. M4 stands for accesses during
       play.
     - ``table``
   * - S10
     - ``hresetn`` alone while bands play.
     - none
     - None needed. The copy of the reset values disables every band. Each
       reader stops after its symbol and four zeros, the held request is
       withdrawn, and later symbols are dropped and counted in DROPS until
       the bands are enabled again.
     - ``hreset``
   * - S11
     - ``rst_core_n`` alone. The three domain resets are set and released
       together (section 4.7.2), and the FIFO, mapper, IFFT and rings start
       empty. Symbols sent after ``pl_ready`` rises and before the copy
       that follows the reset find every band disabled in the shadows.
     - minor
     - Nothing waits, because the copy restores the enables and the bands
       start together from empty rings. The dropped symbols are counted in
       DROPS. The interface document should ask the source to wait for
       STATUS.copy_pending to read 0 after a core reset. Resolved in
       release 1.3, whose port stays closed until that copy (section 5).
     - ``core_reset``; the drop window is not run on 1.2


5. Payload Port Hold of Release 1.3
===================================

In release 1.2 ``pl_ready`` rose two core cycles after the core reset ended,
while the band enables in the configuration shadows were still 0 until the
copy that follows the reset, so symbols sent in that window were accepted
and dropped whole (S11). Release 1.3 keeps the payload port closed from a
core reset until the first configuration copy after it has loaded the
shadows (Marietta-DMX Specification, sections 4.1.2 and 4.7.5, and
Marietta-DMX Interface, sections 4.3 and 4.5). It is a metal-only change of
the 1.2 layout. ``dmx_core_port`` holds a new div4 flop ``port_closed``, which
``reset_div4`` sets and ``copy_load`` clears, and ``dmx_ingress`` registers
``pl_ready`` from ``write_room`` and the inverse of ``port_closed``.

The change was reviewed from the requirements, the changed sections and the
RTL of the AHB-Lite slave, the core port, the reset control, the ingress,
the payload FIFO, the unpacker and the mapper with the change applied. Every
order of resets, copies and register writes in which the port could open
before the shadows hold a copy, or stay closed for good, was read through it.

The timing below holds for a core reset with the ``hclk`` side out of reset
and idle. The domain resets are released at core edge E8 (section 4.7.2 of
the specification). The ``hclk`` side sees this at its second or third edge
after E8 and raises ``req`` for the pending copy at the next edge. The core
port sees ``req`` at its second or third div4 edge after that, and the next
div4 edge, called L here, loads the shadows, sets ``ack`` and clears
``port_closed``. ``pl_ready`` rises at the first core edge after L, and the
first byte is taken at the second. L lies at most four ``hclk`` and four div4
edges after E8 (31.1 ns), which is eight div4 cycles, so ``pl_ready`` rises at
most 33 core cycles after E8. Release 1.2 raised it 2 cycles after E8.
STATUS.copy_pending reads 1 until the ``hclk`` side sees ``ack``, two or three
``hclk`` edges after L, so it reads 0 only once the port is open.

The reference model had no payload handshake, so the port registers, the
band enable shadows and a source that holds its symbols while ``pl_ready`` is
low were added to it (``dmx_model.port``), and ``model/port_hold.py`` plays
cases H1, H3 and H5 to H8 through them. Under the 1.3 rule ``pl_ready`` rises
at L + 1 and the first byte is taken at L + 2 for copies 12 to 32 core cycles
after E8, and no symbol of 9 bytes is dropped. Under the 1.2 rule the port
opens at E8 + 2, one or two symbols are dropped when the copy comes 20 to 32
cycles after E8, and the script reports 20 misses and fails. The model takes
the enables at the earliest div4 edge at which the mapper can start a
symbol, so its drop counts under the 1.2 rule are an upper bound.

Table 5-1 lists the cases. L always denotes the div4 edge at which the first
copy after the last core reset loads the shadows. The cover column names the
runs of the top-level testbench and the model scripts. ``reset_payload``, ``reset_cases`` and
``silent_band`` are new in release 1.3. They pass on the 1.3 RTL, and the
first two fail on the 1.2 RTL (runs/reset_port.rst). Cases marked not run are covered by this reading alone.

.. list-table:: Table 5-1. Cases of the payload port hold
   :header-rows: 1
   :widths: 5 19 27 17 10 9 13

   * - ID
     - Case
     - Port and STATUS
     - Counters
     - Port opens
     - Waits for ever
     - Cover
   * - H1
     - ``rst_core_n`` alone in mid-traffic, the source offering a symbol
       start from the first core cycle after the release (S11).
     - ``pl_ready`` is low from the reset to L. STATUS.core_reset reads 1
       from four ``hclk`` cycles after the assertion until two or three
       cycles after E8, and copy_pending reads 1 from then until ``ack`` is
       seen after L.
     - Status reads end with ERROR in the reset and read 0 after it. DROPS
       stays 0 for the enabled bands. UNDERRUNS stays 0 while the source
       keeps up, because the bands start together from empty rings.
     - first edge after L, at most E8 + 33
     - no
     - ``reset_payload``, ``core_reset``; ``model/port_hold.py``
   * - H2
     - ``rst_core_n`` and ``hresetn`` together.
     - As H1, except that the copy waits for the settle count (15 ``hclk``
       cycles after ``hresetn``) as well. It carries the registers as they
       are when it starts, the reset values unless a write came first.
       STATUS.core_reset reads 0 in the first two cycles after
       ``hresetn``.
     - All 0 after the reset. Unless a write came first, every band is
       disabled, so each symbol taken is dropped and counted (H6).
     - first edge after L
     - no
     - ``reset_cases``
   * - H3
     - ``hresetn`` held low across a core reset, released long after it.
     - ``hresetn`` holds ``req`` low, so no copy comes and ``pl_ready`` stays
       low after E8 for as long as ``hresetn`` is low. The copy after the
       release is that of H2. STATUS cannot be read in the reset. The wait
       costs nothing, because the registers hold their reset values, every
       band of the image is disabled and each symbol would be dropped.
       Release 1.2 took those symbols and dropped them, and the source now
       keeps them instead.
     - DROPS stays 0 while the port is closed. After it opens as in H2.
     - first edge after L, after the release
     - only while ``hresetn`` is low
     - ``reset_cases``; ``model/port_hold.py``
   * - H4
     - A register write presented during the core reset.
     - The write completes on ``hclk`` without the core, because ``req`` is
       low while the core is seen in reset, and it sets copy_pending. The
       first copy after the reset carries it, so the port opens with the
       written enables. STATUS reads 3 during the reset.
     - DROPS stays 0 for the bands that the write enabled.
     - first edge after L
     - no
     - ``table`` (the write reaches the shadows), ``reset_cases`` (port)
   * - H5
     - A core reset in the middle of a copy, including a copy that the
       ``hclk`` side starts before it sees the core reset.
     - A copy that the core port had loaded is cleared from the shadows at
       the first div4 edge after the release (E4), which also sets
       ``port_closed``. A request that the stopped div4 synchronizer still
       holds when the clock resumes is not performed, because
       ``reset_div4`` takes precedence over ``copy_load`` at E4 and E8.
       copy_pending is set again while the core is seen in reset, and the
       repeated copy takes the image afresh.
     - As H1.
     - first edge after L of the repeated copy
     - no
     - ``reset_cases``; ``model/port_hold.py``
   * - H6
     - The first copy after a core reset has every band disabled.
     - The port opens and takes every symbol. ``pl_ready`` then follows the
       FIFO room at the rate at which the mapper drops symbols.
     - Each symbol is dropped whole and counted in DROPS of its band, as in
       release 1.2. UNDERRUNS stays 0, because no band plays.
     - first edge after L
     - no
     - ``reset_cases``; ``model/port_hold.py``
   * - H7
     - ``hresetn`` alone while bands play (S10).
     - Unchanged. ``port_closed`` is not set, and ``pl_ready`` follows the FIFO
       room throughout. STATUS.copy_pending reads 1 until the copy of the
       reset values, which stops every band as in S10.
     - Later symbols are dropped and counted in DROPS until the bands are
       enabled again.
     - never closes
     - no
     - ``hreset``; ``model/port_hold.py``
   * - H8
     - Another core reset while the port is still closed.
     - E4 of the new reset sets ``port_closed`` again and copy_pending stays
       1. A copy started between the two resets is abandoned as in H5. The
       port opens with the first copy after the last reset.
     - As H1.
     - first edge after L of that copy
     - only while resets follow each other
     - not run on the bench; ``model/port_hold.py``
   * - H9
     - Register writes hold the copy back after the core reset.
     - A copy never starts in a cycle in which a register write is in its
       address or data phase, so an unbroken run of back-to-back register
       writes keeps the port closed. The copy starts in the first cycle
       without one and carries every write.
     - As H1.
     - first edge after L
     - only while the bus writes without a gap
     - not run
   * - H10
     - The port against the shadows.
     - ``port_closed`` and the shadows change at the same div4 edge, from
       the same ``copy_load`` (the shadow clock gate is enabled by
       ``copy_load`` or ``reset_div4``), and ``pl_ready`` follows one core
       edge later. The first byte reaches the mapper's enable check no
       earlier than the fourth div4 edge after L, through the port
       register, the packer, the published pointer and the FIFO head, so
       no symbol meets the shadows of before the copy.
     - DROPS counts only bands that the copy left disabled.
     - first edge after L
     - no
     - ``reset_payload``
   * - H11
     - ``reset_div4`` against ``reset_core``, also at power-up.
     - Both are released at E8 by ``dmx_reset_control``. ``port_closed`` is
       set at E4, and ``reset_core`` holds ``pl_ready`` low from the core
       edge after its own assertion until E8. At E9 ``pl_ready`` takes the
       room flag, still 0 from the reset, with ``port_closed`` set, so no
       cycle between E8 and L has ``pl_ready`` high. Before E4 the div4 clock is stopped and ``port_closed`` is old
       or unknown, which ``reset_core`` covers.
     - none
     - first edge after L
     - no
     - ``core_reset`` (port low for ten cycles after the release, each
       core phase), ``reset_payload``
   * - H12
     - ``pl_valid`` held high across the opening.
     - The first byte is taken at the second core edge after L, and the
       empty FIFO keeps ``pl_ready`` high until its room falls. No byte is
       lost or taken twice. A symbol that the reset cut is lost, and bytes
       ahead of the first symbol start after the reset are dropped without
       a count (section 4.1.5 of the specification).
     - DROPS and the payload errors stay 0 for a source that starts with a
       symbol start.
     - second edge after L (first byte)
     - no
     - ``reset_payload``
   * - H13
     - The copy after a core reset enables a band that the source never
       sends (S4).
     - The port opens with the copy and S4 holds unchanged. Another band
       keeps its symbols until they fill its ring, and ``pl_ready`` stays
       high.
     - No underrun is counted.
     - first edge after L
     - no stop (S4)
     - ``silent_band`` (S4 without a core reset)
   * - H14
     - ``port_closed`` reaching ``pl_ready``.
     - A new transfer from div4 to the core clock, flop to flop, timed over
       one core period like every transfer between the related clocks
       (specification, Table 2-1, row 13). In the 1.3 layout the path runs
       from a spare flop at the core port through a spare buffer across
       the die to the gate in front of the ``pl_ready`` flop.
     - none
     - not affected
     - no
     - not run on the bench, left to static timing of the 1.3 layout

6. Macro Clock Gates of Release 1.4
===================================

Release 1.4 drives each clock pin of the 16 symbol-buffer macros, the 2
mapper table macros and the payload FIFO macro through a clock gate of its
own, enabled by that port's access in the cycle, so that a macro is
clocked only at the edges that read or write it (Marietta-DMX
Specification, section 8.1, and Marietta-DMX Release 1.4 Power Plan). The
IFFT line register files stay on the IFFT's gated clock, which they use at
every edge. The layout takes each gate off the tree with its macro pin,
sizes it to ICGx8DC and sets it beside the macro on the macro's clock
branch (Marietta-DMX Floorplan, Clocks and Scan, section 2.3).

The change was reviewed from the requirements, specification sections 2.2
and 8, floorplan section 2.3, the RTL of the symbol buffer, mapper table and
payload FIFO, the clock tree stage and the clock report, before the layout
sized the gates. The review ran the bench in both simulators, the late-gate
fault, a table gate without the host access, and the clock report on the
clock tree netlist of the first gated build. It found three defects, each
fixed before the release:

* With the RTL's ICGx2 the gate's clock pin led the macro pin by 105 to
  120 ps at SS, so the gate enable could not meet the mismatch target, and
  the ICGx2 gave the 25 fF macro pin a slew of 137 to 149 ps that no check
  read. The layout now sizes the macro gates to ICGx8DC (45 ps and a 42 ps
  slew at SS), aims the middle of gate and macro arrivals at the partners,
  and the clock report holds the gated macro pins to the 60 ps clock slew.
* Specification section 8.1 gave the gate's lead as a few picoseconds, and
  section 2.2 called every transfer flop to flop. Both now state the gate.
* The clock tree stage printed no distance between a gate and its macro.
  It now stops when a gate lies more than 10 um from its macro pin.

Table 6-1 lists the cases. The runs named are bench runs (every run passes
on the 1.4 RTL), the macro gate check (``make macro-gates``, runs/macro_gates.rst),
timing queries on the final layout of build gate5 (the SDC's derates and
the flow's extraction) and the whole sign-off of that layout.

.. list-table:: Table 6-1. Cases of the macro clock gates
   :header-rows: 1
   :widths: 5 22 45 28

   * - ID
     - Case
     - Finding
     - Cover
   * - G1
     - Setup of each gate enable at SS against a gate clock that leads the
       macro pin.
     - Holds. The symbol-buffer enable has a div2 period, the FIFO write
       enable comes straight from an ingress flop over a core period, and
       the table and FIFO read enables have a div4 period. The gate's lead
       and its setup (78 ps for ICGx2 at SS) leave the budgets wide.
     - gate5: worst setup slack at the 20 gate enables +563.7 ps at SS
       (FIFO write gate); sign-off setup at SS.
   * - G2
     - Hold of the enable at FF.
     - Holds. The gate's clock pin is earlier than the launching leaves, so
       hold is safe by construction.
     - gate5: worst hold slack at the gate enables +66.8 ps at FF; sign-off
       hold at FF.
   * - G3
     - The enable of a symbol-buffer gate comes from div4 registers and the
       div2 phase, a timed synchronous crossing.
     - Held to the mismatch target at the gate's clock pin. With ICGx2 and
       the macro pin at the middle of the partners the estimate was
       111 ps at SS (defect, fixed as above). The review proposed a one-sided
       rule instead. The two-sided rule is kept, since it is met.
     - ``make clock-report``: div4 to div2 37.3 ps at SS and 18.2 ps at FF
       in gate5, 16 gate enables counted.
   * - G4
     - Root gates (IFFT, mapper, band clips, configuration and shadow
       gates), whose enables also cross clocks.
     - Holds. They capture a tree depth ahead of the leaves, so they are
       listed with their mismatch and their setup is left to the timer. A
       root gate clocked later than a launching register by more than the
       limit fails the report.
     - ``make clock-report`` (listed lines); sign-off setup and hold.
   * - G5
     - Crossing mismatch at the symbol-buffer macro pins and the FIFO pins
       with a gate in each macro clock path.
     - Holds. The symbol-buffer groups aim at their 11 div4 readers, the
       only partners of another clock. The FIFO's write and read partners
       are on the pin's own clock, and the FIFO word is read at least nine
       core periods after its write.
     - ``make clock-report``; ``workload``, ``reset_payload``.
   * - G6
     - Scan shift, with the test enable opening every gate.
     - Holds. Every macro is clocked at each shift edge as in release 1.3.
       Macro contents are lost in shift (section 8.1).
     - ``make scan-shift`` on the gate5 final netlist.
   * - G7
     - Capture cycle, ``scan_en`` low and ``test_mode`` high.
     - Holds. The gates follow their functional enables, so each macro acts
       as in release 1.3. Macro outputs that reach scan flops are unknown
       at capture in both releases.
     - Not run. No capture cycle is simulated in the project.
   * - G8
     - Reset and power-up state of the gate latch.
     - Holds. The latch is transparent in the low phase and holds only the
       present cycle's enable. Every enable is qualified by reset state.
     - ``make reset-synth``, ``reset-final``; ``reset_length`` and the
       four-state bench runs.
   * - G9
     - An access in the first cycle after each reset ends.
     - Holds. The gate adds no cycle and no condition beyond the macro's
       own enable. A cut table write completes at the first div4 edge.
     - ``core_reset``, ``hreset``, ``reset_length``, ``reset_payload``,
       ``reset_cases``; ``make macro-gates`` (no lost access after reset).
   * - G10
     - A table access from the host while the mapper is idle.
     - Holds. The table gates hang on the ungated div4 clock, and their
       enable includes the host access.
     - ``table``; ``make macro-gates-faults`` (a table gate without the
       host access loses accesses and fails ``table``).
   * - G11
     - A write and a read of one macro at one edge.
     - Holds as in release 1.3. A symbol-buffer slot is read only when
       closed with no symbol pending. The FIFO ports have their own gates
       on their own clocks. A host access blocks the mapper read of the
       accessed table macro.
     - ``workload``, ``mixed``, ``random_order``, ``ring_full``, ``table``.
   * - G12
     - Glitches on a gated clock.
     - Holds. Every launching register is later than the gate's clock pin,
       so the enable changes while the latch is closed.
     - As G1 and G2.
   * - G13
     - A gate that opens one cycle late, or opens when nothing is accessed.
     - Equivalence cannot see either, since the RTL holds the same gate.
       A late gate fails the bench. A gate that opens at every edge changes
       no port and survived the mutant draw (mutant 107), so the macro gate
       check counts every edge at each gated pin against the accesses.
     - Sign-off fault ``macro_gate_late.patch``; ``make macro-gates`` and
       ``macro-gates-faults`` (mutant 107 fails).
   * - G14
     - Gate drive and slew at the macro pin, and the gate's place.
     - Defect with ICGx2 (137 to 149 ps at SS), fixed by ICGx8DC. Gates lie
       at most 6.5 um from their macro pins in gate5.
     - ``make clock-report``: 41.8 ps at SS over the 20 gated pins in gate5;
       the clock tree stage's distance bound.

7. Speed Grade of Release 1.5
=============================

Release 1.5 signs off the 1.4 block at 1.25 GHz as well as at 1.0625 GHz,
from one layout (Marietta-DMX Release 1.5 Headroom Plan). The plan found no
cone that needs a register stage: the IFFT carry chains that miss at
1.25 GHz on the release 1.4 layout meet once synthesis is given the faster
grade's constraints, so the RTL and every pipeline depth stay those of
release 1.4. The changes are in the constraints of the new grade, written
from those of the 1.0625 GHz grade by changing the core period, and in the
layout: the port registers on clock branches of their own, a slower branch
for the converter inputs, a hold aim of 4 ps at those inputs, the IFFT's
clock gate at the tree root, and the clock branches balanced again on
routed wires (Marietta-DMX Floorplan, Clocks and Scan, sections 2.3 to 2.5).

The review was made by a reviewer outside the plan, from the requirements,
the specification, the interface document, both grades' limits, the plan
and the layout's scripts, on builds f3 to f5, before the layout of section
2.4 was settled. It ran the bench of both configurations (``signoff run
... --only design,bench``), read the path records and ran timer sessions
of its own on the final netlists. It found seven defects:

* D1. The converter inputs have almost no window at 1.25 GHz: with the
  capture registers at the mean arrival, the setup slack at SS left for
  hold delay and the hold need at FF differed by about 1 ps, and the plan's
  aim of a branch late at SS and early at FF could not be built from
  buffers that all scale alike. Fixed by a converter-input branch through
  four RVT buffers, which scale like the hold buffers, aimed 5 ps before
  the mean at SS and 20 ps before it at FF, and by the shift false path from
  these inputs (their shift hold was timed against the mean of every
  register, 9 ps harder). Build b12 meets setup and hold there at every
  corner in sign-off.
* D2. The path record read the constraints before the parasitics, so it
  chose the reference register of the port budgets on unannotated wires and
  read the converter inputs up to 5 ps above sign-off. Fixed: the record
  reads the parasitics first, as sign-off does.
* D3. The bound on ``pl_ready`` after a core reset (33 core cycles) is 37
  cycles at 1.25 GHz. The interface and specification now give both.
* D4. The documents named only the 1.0625 GHz grade. The specification,
  interface and integration notes now give both grades.
* D5. The crossing from clk_div4 into the symbol-buffer macro gates was
  45.8 ps at SS in f3 to f5, over the 40 ps aim. Fixed by balancing the
  branches again on global routes and extracted wires, and by placing the
  IFFT gate at the root, which shortened every tree: 35.7 ps in b12.
* D6. No make target ran the 1.25 GHz configuration, and it had no goals.
  ``signoff``, ``release``, ``early`` and ``function`` now run both, the
  grade files are checked by ``make grade-check``, and the configuration
  holds the plan's goals.
* D7. At 0.8 ns the testbench's hclk is exactly five core periods, so its
  phase against the core clock no longer drifts; each core phase of a div4
  period is still reached. The testbench is locked, so this stays a listed
  weakness.

Table 7-1 lists the cases. The figures of f3 to f5 are the reviewer's; those
of b12 come from the whole sign-off of that build (runs/release_1.5.rst).

.. list-table:: Table 7-1. Cases of the 1.25 GHz grade
   :header-rows: 1
   :widths: 5 22 45 28

   * - ID
     - Case
     - Finding
     - Cover
   * - V1
     - Threshold update within 6 div4 cycles of a frame's last sample.
     - Holds. It is counted in cycles and the RTL is unchanged.
     - Bench at 0.8 ns: every run passes.
   * - V2
     - Payload handshake and FIFO level.
     - Holds, in core and div4 cycles.
     - ``workload`` at 0.8 ns, 2.0 samples per cycle; ``mixed``.
   * - V3
     - Converter strobe and level.
     - Holds. Frame syncs one div4 period apart are four core cycles at
       both grades.
     - ``strobe`` at 0.8 ns.
   * - V4
     - Start-of-symbol alignment over the four bands and the two IFFT
       paths, cyclic prefix replay.
     - Holds. The latencies are fixed in div2 and div4 cycles.
     - ``qpsk64``, ``sizes``, ``mixed``, ``ring_full``, ``random_order``,
       ``silent_band`` at 0.8 ns.
   * - V5
     - Figures in ns and synchronizer times with hclk at 4 ns.
     - D3 and D4. The wait bounds, minimum reset lengths and the hresetn
       acknowledge still hold at 0.8 ns (specification section 4.7).
     - Derivation from the RTL; ``reset_length``, ``hreset``,
       ``reset_cases`` at 0.8 ns.
   * - V6
     - Phase rules and timed windows of every div2 and div4 transfer.
     - Hold. The generated clocks keep their edges, and each transfer is
       timed in one period of the faster clock.
     - Path records of the final layout at both grades.
   * - V7
     - Crossing mismatch, 40 ps aim, 50 ps limit.
     - D5, fixed.
     - ``make clock-report`` on b12: 35.7 ps at SS.
   * - V8
     - Macro gate enables, setup at SS and hold at FF.
     - Hold with wide margin.
     - Reviewer's query on f5: setup at least 455.5 ps, hold at least
       76.3 ps.
   * - V9
     - Resets of each domain in mid-traffic, an access in the first cycle
       after each reset.
     - Pass at 0.8 ns as at 0.941 ns.
     - ``core_reset``, ``reset_payload``, ``hreset``, ``reset_cases``,
       ``reset_length`` in both configurations.
   * - V10
     - hclk phases of the testbench at 0.8 ns.
     - Reduced (D7), listed.
     - Testbench source.
   * - V11
     - Scan shift with the shared shift constraints and chains.
     - Holds. Chains and latches unchanged; the converter inputs reach only
       unselected data pins in shift (D1).
     - ``make scan-shift``, ``make shift-data-pins`` on b12.
   * - V12
     - Converter inputs, 188 ps inside the block.
     - D1, fixed.
     - Sign-off slack of b12 at SS, TT and FF.
   * - V13
     - Converter outputs.
     - Hold, over 36 ps at SS and FF in f3 to f5 and b10.
     - Path records.
   * - V14
     - Payload ports, 424 ps.
     - Hold, over 80 ps at SS (inputs) and 25 ps at FF.
     - Path records.
   * - V15
     - The 1.25 GHz constraints differ from the 1.0625 GHz ones in the
       period alone.
     - Holds.
     - ``make grade-check``; fails on an edited copy.
   * - V16
     - Each exception's reason at 800 ps.
     - Holds. The reset spread and the host crossings keep one core period.
     - Reviewer's query on f5: reset bound slack 162.7 ps at SS.
   * - V17
     - The bench of the 1.25 GHz configuration runs at 0.8 ns.
     - Holds.
     - Bench logs: clk_core period 0.800000 ns.
   * - V18
     - No RTL change is needed.
     - Holds. rtl/ equals release 1.4, and the IFFT meets at 1.25 GHz.
     - f3 IFFT stages 3, 6, 9 at +45.3, +41.9, +95.1 ps; b12 in sign-off.
   * - V19
     - Path record against sign-off reading order.
     - D2, fixed.
     - Reviewer's queries on f4 and f5.
   * - V20
     - Make targets and configurations of the grade.
     - D6, fixed.
     - Makefile, signoff configurations.
   * - V21
     - Power and IR drop at 1.25 GHz.
     - Judged by the whole sign-off of the layout against the plan's goal.
     - runs/release_1.5.rst.
   * - V22
     - Setup and hold at TT.
     - Sign-off times TT; b12 meets it.
     - Sign-off slack of b12.
   * - V23
     - Port registers within sign-off's distance from the mean.
     - Holds, by the aims of section 2.4 of the floorplan notes.
     - Sign-off clocks check.
   * - V24
     - Insertion delay, 350 ps.
     - Holds at the final layout. The clock tree stage's estimate reads
       about 20 ps later and is printed only.
     - ``make clock-report`` on b12: 325.3 ps at SS.

8. Floorplan of Release 1.6
===========================

Release 1.6 places the netlist of release 1.5 on a smaller outline, sized
for 64% utilization at the first placement instead of 52%. The die is
243.81 by 155.52 um (37,917 um2) instead of 269.784 by 170.640 um. The RTL,
the pins and their order, the scan plan, the spare rule and every target of
both speed grades are those of release 1.5. To fit the macro rows, the
256x64 and IFFT channels are narrowed to 10 um while the FIFO channel keeps
20 um, and the M5 straps of the macro grid are placed at half their former
pitch, 2.70 um (Release 1.6 Area Plan, sections 1 to 4, and Marietta-DMX
Floorplan, Clocks and Scan, section 1).

The review was made by a reviewer outside the plan before the final layout
was chosen, on the first full layout of candidate A (run fpA, final DEF
a4a9a48e1989). It read the requirements, the specification, the interface
document, the integration datasheet, the floorplan notes, the limits of
both grades, the Release 1.6 Area Plan, Marietta-DMX Hold Buffers and the
changes of the flow and checks since release 1.5, together with the runs
of both candidates, the grid trials and the 1.5 layout (build b12, sign-off
run sig1250). On copies of these layouts it ran timer sessions of its own
on the extracted wires, path records and clock reports at both grades, the
hold classes, the drop estimate, the floorplan judge with the constraints
read, and queries of the pins, port registers, channel wires and spares.
Its sign-off figures at 1.25 GHz come from the sign-off slack, electrical
and clocks checks on fpA, which read the same DEF. It found nine defects,
each given below with the change that followed. The runs named are those
of the Release 1.6 Layout Runs.

* D1 (serious). The converter inputs ``dac_strobe[0]`` and
  ``dac_strobe[1]`` failed hold by 7.4 ps at SS and by 3.4 ps at TT in
  sign-off at 1.25 GHz, with +3.3 ps of hold at FF and +3.0 ps of setup at
  SS. The reviewer's timer sessions gave -6.58 ps at SS at both grades,
  because hold does not depend on the period. The flow repaired hold only
  at FF, the path record read hold only at FF, and the finish stage printed
  the negative slack and went on, so no check of the project saw the miss.
  Four converter-input registers also stood 14 to 24 um from their pins,
  where b12 kept all seven within 6.9 um.

  Fixed by a step of the ECO stage on the extracted wires, which gives the
  first cell of each converter input the buffer size and threshold voltage
  that leave the most of setup at SS and hold at SS and FF. In run w1 the
  worst of these three slacks over the seven inputs is 5.8 ps. The finish
  stage now reads the constraints after its SPEF, as sign-off does. Placing
  the port registers at their pins was tried in run p1, which put all 37
  within 5.2 um, and was not taken, because with the branch offsets of
  release 1.5 it moved the window to a setup slack of -0.3 ps at SS
  (Release 1.6 Layout Runs, section 2.3). The path record still reads hold
  at FF only, and the finish stage still reports a negative slack without
  stopping. Both stay listed weaknesses, and sign-off fails on such a
  slack. The whole sign-off of the final layout, run e1, ended SIGNOFF PASS
  at both grades (runs sig1250e1 and sig1062e1), with 1.6 ps of hold at SS
  at the converter inputs.
* D2 (moderate). The div4-to-div2 crossing of fpA is 39.6 ps at SS at both
  grades, at the 40 ps aim, against 35.7 ps in b12. Its worst pair is the
  band 0 read enable register and band 0 macro 3, on the branch beside the
  north gap, which kept a 9.2 ps error after the single trim of the ECO
  stage. Band 0 macros 2 and 3 carry 176 hold buffers, against 26 in b12.
  The branches were not changed. The crossing passes the aim by 0.4 ps and
  the limit of 50 ps, and it stays a listed weakness.
* D3 (moderate). The floorplan judge read no constraints, so its global
  route took the clock nets for signals, and the route figures of the area
  plan were wrong. With the constraints read (482 clock nets), the
  reviewer's copy of the judge gave a converter setup slack at SS of
  +27.0 ps for A and -7.4 ps at six ends for B, where the plan gave
  -4.7 ps and -5.4 ps. The candidates had also been built at different
  thread counts, A at 8 and B at 6. Fixed. The judge reads the
  constraints, candidate B was rebuilt at 8 threads, and the area plan now
  gives +2.5 ps for A and -4.1 ps at six ends for B at global route at
  1.25 GHz (Release 1.6 Area Plan, sections 6 and 8). It also weighs A's
  own IFFT stage 2 channel beside B's FIFO channel. A stays the choice, and
  the plan states that B was not taken to detailed routing.
* D4 (moderate). The utilization and floorplan checks took the 64% target
  and its tolerance from the floorplan script that they check, so any edit
  of that script passed both, and no document said why the outline departs
  from the 52% of the block's first outline rule. Fixed. Both checks hold
  64% within 2 points themselves, and the floorplan check fails when the
  floorplan script is sized for another value. Marietta-DMX Floorplan,
  Clocks and Scan, section 1, states that release 1.6 is sized for 64%
  because the chip's floorplan gives each lane a smaller slot.
* D5 (moderate). The frame reference of the 1.6 outline, which the
  floorplan check and the frame comparison read in CI, did not exist.
  Fixed. ``make frame-reference`` wrote it from the final DEF of run w1,
  and it is committed with the test cases.
* D6 (minor). The drop estimate was calibrated on one rail. On b12 it
  reads 21.3 mV on VSS against 20.2 mV in sign-off, but 11.6 mV on VDD
  against 15.0 mV, 23% low, and the 3.1% that it gives the 1.5 grid on the
  new core lies within its own error. Fixed in the area plan, which gives
  both rails, each with its own calibration on the 1.5 layout. The drop of
  the final layout in sign-off is 2.00% at 1.25 GHz and 1.70% at
  1.0625 GHz (runs sig1250e1 and sig1062e1).
* D7 (minor). The area plan said that no signal can use M5 over a macro,
  but the macros obstruct only M1 to M4, and fpA carries 7.9 mm of signal
  wire on M5 over them (5.9 mm in b12). Fixed in the plan, which now states
  that the straps take 11.6% of the M5 tracks over the macros and that
  7.9 mm of signal wire on M5 remains there.
* D8 (minor). The order check of ``make lef-compare`` did not compare the
  shapes of the pins, so a pin of another width or depth passed. Fixed.
  It compares the shape sizes of every signal pin, and ``make
  lef-compare-fault`` adds a pin twice as wide, which fails.
* D9 (minor). The area plan cited congestion maps that were absent, gave a
  spare share of 1.4% that counted the ties over the synthesized netlist,
  described port registers standing closer together, which was not built,
  and gave no note of what was not run. The integration datasheet still
  gave the die, pins, supply straps, spare counts and drop of release 1.5.
  Fixed. The congestion maps are committed beside the area plan, which
  gives the spare share by the check's own rule (1.24%) and a note of what
  was not run. The integration datasheet gives the outline, pins, spares
  and grid of release 1.6.

Table 8-1 lists the cases. Its figures are the reviewer's, on fpA at
1.25 GHz unless the case says otherwise, with those of b12 in parentheses.

.. list-table:: Table 8-1. Cases of the release 1.6 floorplan
   :header-rows: 1
   :widths: 5 22 45 28

   * - ID
     - Case
     - Finding
     - Cover
   * - F1
     - Core size from the counts.
     - Holds. 23,171.1 um2 over 0.64 gives 36,205 um2 and a die of 243.81
       by 155.52 um (37,917 um2).
     - Recomputed. Floorplan stage of fpA 64.0%, floorplan check at its
       placement 64.8%, pass.
   * - F2
     - Tap estimate.
     - Holds as an upper bound, with 6,485 estimated and 5,412 placed
       (7,771 and 6,254).
     - Placements of fpA and b12.
   * - F3
     - Room for the placer at 64%.
     - Holds, but nearly binding. The least feasible density is 0.571
       against the placement density of 0.60 (0.401), which the plan did
       not state.
     - Placement logs of fpA and b12.
   * - F4
     - Pins, tracks and wire use of the 10 um channels.
     - Holds. Wires take at most 21.9% of the tracks (M5 in the IFFT
       stage 2 channel) and 12.6% elsewhere, as in the 12 um channels of
       b12.
     - The reviewer's count of the final wires per channel, fpA and b12.
   * - F5
     - Router markers near the channels.
     - Holds. The route stage went from 5,801 markers to none in 6
       iterations (5,258), the ECO stage from 257 to none, and the final
       layout has none.
     - Route, ECO and finish stage logs of fpA.
   * - F6
     - Repair buffers in the channels.
     - Holds in number, with 243 hold buffers (244) and at most 7.2% of
       the placeable width. One channel carries 104 of them (D2).
     - As F4.
   * - F7
     - IFFT stage 2 pair at 10 um, 416 pins at a pitch of 0.096 um.
     - Routes clean. The plan's argument on channel risk left it out (D3,
       fixed).
     - As F4 and F5.
   * - F8
     - Congestion at the IFFT, the filter bank and the symbol-buffer
       reads.
     - Holds. Global route ends with no overflow, and the tightest gcell is
       91% at (130.0, 149.3) um, the north-east corner of band 0 macro 3,
       with the clock nets routed either way.
     - Judge and route stage logs of fpA. The reviewer's judge with the
       constraints read. Congestion map.
   * - F9
     - AHB-Lite pins in the 22.3 um gap.
     - Holds. The 92 pins lie in 18.10 um. Host inputs have +1,080.2 ps
       setup at SS and +33.1 ps hold at FF, outputs +1,548.6 and +61.7 ps.
     - The reviewer's pin query and path records of fpA.
   * - F10
     - Converter-input window at SS and FF, both grades.
     - D1, fixed in run w1. Setup is +3.0 ps at SS and hold -7.4 ps at SS,
       -3.4 ps at TT and +3.3 ps at FF, and hold at SS is the same at
       1.0625 GHz.
     - The sign-off slack, electrical and clocks checks on fpA (slack
       fails). The reviewer's timer sessions and path records of fpA at
       both grades.
   * - F11
     - Converter-input registers beside the east pins (span 51.12 um, was
       66.24 um).
     - Does not hold. ``dac_level[0]`` to ``dac_level[3]`` lie 14 to
       24 um from their pins and the strobes 3.6 um (all seven within
       6.9 um). See D1.
     - The reviewer's port register query on the final layouts of fpA and
       b12.
   * - F12
     - Converter outputs.
     - Holds. The registers lie 4.9 to 5.9 um from their pins, with
       +42.0 ps setup at SS and +42.8 ps hold at FF (26.0 and 36.5 ps).
     - The reviewer's path records of fpA.
   * - F13
     - Payload ports.
     - Holds. Inputs have +66.8 ps setup at SS (103.0 ps) and +43.8 ps
       hold at FF, outputs +200.8 and +49.5 ps.
     - The reviewer's path records and port register query of fpA.
   * - F14
     - Port registers near the mean clock arrival.
     - Holds.
     - The sign-off slack, electrical and clocks checks on fpA (clocks
       pass, 19 of 19).
   * - F15
     - Crossing mismatch, 40 ps aim, 50 ps limit.
     - Within the limit and at the aim (D2, listed). The worst is 39.6 ps
       at SS (div4 to div2) and 24.8 ps at FF, the same at both grades.
     - The reviewer's clock reports of fpA at both grades, SS and FF.
   * - F16
     - Macro clock gate enables on the new trees.
     - Holds. Setup is at least +307.8 ps at SS (FIFO write gate) and hold
       at least +75.4 ps at FF, and the gates lie at most 6.8 um from their
       macro pins.
     - The reviewer's timer session of fpA. Tree stage log of fpA.
   * - F17
     - Insertion, skew and clock slew.
     - Holds. clk_core has a mean insertion of 320.8 ps and a latest of
       324.0 ps at SS, skews are at most 31.7 ps, and the worst clock slew
       is 42.0 ps against 60 ps.
     - The reviewer's clock report of fpA at SS.
   * - F18
     - Grid derivation, macro M5 straps at 2.70 um from 1.0 um inside the
       macro edge.
     - Holds. Each register file gets 3 strap pairs (was 2) and each
       256x64 macro 6 (was 3), as the plan gives. The text on M5 over the
       macros was wrong (D7, fixed).
     - Grid script, grid trials grid0 to grid4, the reviewer's count of
       M5 over the macros.
   * - F19
     - Drop estimate against sign-off, margin to 3%.
     - Holds on the estimate. fpA reads 10.3 mV on VDD and 13.9 mV on VSS,
       about 13.3 and 13.2 mV (1.9%) with each rail scaled by its own
       ratio on b12 (D6).
     - The reviewer's drop estimate on fpA, and on b12 against sign-off run
       sig1250.
   * - F20
     - Hold buffers and their classes.
     - 1,909 in all (1,768). The growth lies mainly at band 0 macros 2 and
       3 (176 against 26, D2) and in the FIFO in shift (237 against 164).
     - ``make hold-classes`` on the final layout of fpA, against that of
       b12.
   * - F21
     - Scan chain balance.
     - Holds. 8 chains of 1,589 and 1,588 flops with 3 lock-up latches
       carry all 12,710 flops, and ``scan_en`` reaches every SE pin.
     - Floorplan check on the placement and final layout of fpA.
   * - F22
     - Spares under the rule of release 1.2, 45 clusters against 53.
     - Holds. The 720 cells are 1.24% at placement and 1.18% on the final
       layout, and no cell is farther than 57.7 um from a cluster
       (57.7 um).
     - Floorplan check at placement. Spare report on the final layout, 0
       failed. The reviewer's distance query.
   * - F23
     - Pin rule of the floorplan (order kept, gaps scaled, two tracks at
       least).
     - Holds. Every side matches the plan in order and layer, every pin
       lies on its track with gaps of 0.096 um at least, and ``clk_core``
       is 0.02 um off the centre line. The order check missed pin sizes
       (D8, fixed).
     - The reviewer's pin query on the placement and final layout of fpA.
   * - F24
     - What the top is told.
     - Open at the review. The abstract becomes 243.81 by 155.52 um with
       11 M9 supply strap pairs instead of 12, and every pin moves along
       its side. The integration datasheet still gave release 1.5 (D9,
       fixed).
     - Pin and strap sections of the final DEF of fpA. No hand-off views
       were built.
   * - F25
     - Candidate choice.
     - A stands, on route figures that were wrong (D3, fixed).
     - The reviewer's judge runs with the constraints read.
   * - F26
     - Utilization target and the requirement.
     - D4, fixed.
     - The utilization and floorplan checks against the requirements.
   * - F27
     - Goals, die at most 39,000 um2 and power at most 88.0 and 104.0 mW.
     - The die holds (37,917 um2). Power was not measured on fpA.
     - Limits and goals of both configurations.
   * - F28
     - Electrical checks at 1.25 GHz.
     - All 13 pass.
     - The sign-off slack, electrical and clocks checks on fpA.
   * - F29
     - Frame reference in CI.
     - D5, fixed.
     - Makefile and the test cases.

The review ran no sign-off of its own. The figures of fpA at 1.25 GHz come
from the sign-off slack, electrical and clocks checks on fpA, and at
1.0625 GHz only timer sessions and path records were read, with no
sign-off check. Power, IR drop, the grid, DRC, LVS, placement, routing,
antennas and the goals were not checked by sign-off on fpA. No hand-off
views were built, so no abstract of fpA was compared. Candidate B was not
taken past global route, and the reviewer's figures of B reuse its tree
built at 6 threads. Neither ``make hold-compare`` nor an estimate of the
hold buffers needed was run, and the places of the router's early markers
were not recovered, because its report keeps only the last iteration. No
bench, simulation or equivalence run was made, since the RTL is unchanged,
and no stage was rebuilt. After the fixes, candidate B was still not taken
to detailed routing, and run p1 was not taken to sign-off.

9. Timing Correlation and Converter Window of Release 1.7
=========================================================

Release 1.7 keeps the outline of release 1.6 (RTL, pins, LEF, frame, macro
places and grid) and changes two things. The finish stage extracts the
final DEF as sign-off does and times each mode of each grade at SS, TT and
FF in a session of its own, and it fails on a negative slack in any group
and on less than 4 ps of setup or hold at a converter input. The ECO stage
gives every cell between a converter input port and its register the drive
and threshold voltage that leave the most of setup at SS and hold at SS,
TT and FF, judged on sign-off's extraction (Release 1.7 Timing Correlation,
sections 3 and 4, and Release 1.7 Converter-Input Window, sections 2 and 3).

The review was made by a reviewer outside the work before the final layout
was chosen, on run cw1 (final DEF ceedebc6ff84) and on the rebuilt release
1.6 layout, run e1 (final DEF c44a9ba7b504). It read the requirements, the
specification, the interface document, the limits of both grades, the
constraints, the 1.6 records, both drafts and the changed flow, scripts and
test cases. Its sign-off figures come from the sign-off slack runs
slk1250e1, slk1062e1, slk1250cw1 and slk1062cw1, which read the same DEFs.
The reviewer's own runs are these.

* rvc1250 and rvc1062. The correlation script on the endpoint tables of
  cw1's final timing against slk1250cw1 and slk1062cw1, a count of every
  endpoint, and release 1.6 against cw1 at 1.0625 GHz from the slack rows
  of slk1062e1 and slk1062cw1.
* rvfa, rvf10 and rvf3. The fault sessions of the final timing on cw1 at SS,
  as the fault rule writes them (rvfa), and with each constraint file
  checked on its own (rvf10 with the converter inputs 10 ps late, rvf3 with
  them 3 ps late).
* rvx0 and rvx1. Extractions of e1's final DEF in OpenROAD without and with
  the platform's cut resistance, against the router's SPEF of e1 and
  sign-off's.
* rvm. One-corner sessions of cw1 in shift mode at TT, in the timer without
  the LEFs and in OpenROAD with them, which print the reference register
  of the port budgets.
* rvw. The window tables of cw1's two rounds against slk1250cw1, and the
  derivation of section 1 of the window record against the path reports
  of slk1250e1.

It found eight defects, none of them serious, each given below with the
change that followed. The window step reaches the
aim on cw1 at both grades, and the final timing equals sign-off at every
endpoint of cw1.

* D1 (moderate). ``make final-timing-fault`` could not pass as first
  read. Its rule gives the functional constraints and the late converter
  constraints to the session as one variable of two names, and the session
  tested that variable as one file, so both cases stopped before the
  design was loaded ("cannot read constraints/marietta_dmx_1250.func.sdc
  tests/cases/timing/converter_late_10ps.sdc", run rvfa). No run of the
  rule was found before the correlation record (section 4) gave its
  result.
  With each file checked on its own, the 10 ps case fails on -3.4 ps of
  setup at ``level[2]`` (rvf10) and the 3 ps case on 3.6 ps, under the aim
  (rvf3). The session was changed in this way during the review, and the
  rule's own run on cw1 then gave the same two failures. Two weaknesses
  remain. The 3 ps case fails only because cw1 keeps less than 7 ps of
  setup, and no case brings a hold under the aim.

  Fixed. The session checks each constraint file on its own, and the rule
  gained a hold case (the converter inputs 10 ps early, -1.5 ps of hold at
  SS). The rule states that its cases are sized for the slacks of cw1, and a
  case that fails for another reason fails the target. The correlation
  record gives the rule's run on cw1 (section 4).
* D2 (moderate). The first cause of the correlation record (section 3.1),
  which the tools notes and their commit repeat, is wrong in part. The
  router's SPEF of e1 carries via resistance. Over the 68,028 nets its
  net resistance runs from 97.2% to 98.7% of sign-off's between the first
  and the ninth decile, 18.53 against 18.88 Mohm in total. OpenROAD
  without cut resistance gives 9.34 Mohm, from 21% to 63% of sign-off's
  over the same deciles (rvx0). On ``net53``
  (``dac_strobe[0]``) the router reads 102.6 ohm, sign-off 104.8 ohm and
  the extraction without cut resistance 38.2 ohm. The difference lies in
  the capacitance, 60.73 against 55.08 pF (10.3% more), and it is not
  uniform, from 6.5% to 36.8% more between the first and the ninth
  decile of the nets. With the cut
  resistance, OpenROAD writes sign-off's SPEF but for its date line
  (rvx1), as the record states, so the fix in the flow stands.

  Fixed in the correlation record (section 3.1), the tools notes and the
  comment of the extraction rule, which now give the capacitance as the
  cause and the router's resistance as 1.9% low. The message of the
  earlier tools commit keeps its wrong sentence, which the later tools
  commit corrects.
* D3 (minor). Neither the final timing nor its fault run is part of CI,
  which now builds the layout without the finish stage's timing (``make
  layout``). Release 1.6 CI printed the finish stage's extracted slacks.
  The gate and its fault run now run only in a full build and in the
  release checks, and no document of the project states this.

  Not changed, to keep CI within its 20 minutes. The correlation record
  (section 4) and the README state that the final timing and its fault run
  are part of ``make finish``, ``make signoff`` and ``make release`` and not
  of CI.
* D4 (minor). The window derivation (window record, section 1) has two
  terms wrong. In the path reports of slk1250e1 for ``dac_strobe[0]`` at
  SS the port register's late clock arrival is 334.4 ps, not 334.0 ps, and
  the data path's early delay is 70.4 ps, not 68.2 ps. The window is then
  14.6 ps, which agrees with the sum of sign-off's slacks (11.2 + 3.3 ps),
  where the record gives 12.8 ps. The same section says "four checks"
  where the step takes six, and "one to three cells" where each input
  passes two or three.

  Fixed. The window record gives the two terms, the window of 14.6 ps and
  the two or three cells of each input, and speaks of six checks.
* D5 (minor). Some figures of the correlation record do not match its
  tables. The one-corner sessions differ by more than 1 ps in 160 groups,
  not 156. In sign-off, besides the converter inputs, the hold of
  ``clk_core`` to ``clk_div2`` moved by -0.6 ps at SS and -0.5 ps at TT
  and FF at both grades (``div2_first``), not within 0.3 ps, though within
  the 1 ps of the aim. The 1.0625 GHz column of section 5 is empty,
  although slk1062cw1 has ended. rvc1062 gives 217 groups, 325,074 endpoint
  checks and a largest difference of 0.000 ps, as at 1.25 GHz (rvc1250).
  The window record calls the slack run sig1250cw1, where it ran the slack
  check alone (verdict partial).

  Fixed. The record gives 160 groups, the 0.6 ps move of ``clk_core`` to
  ``clk_div2`` at both grades, the 1.0625 GHz column, and names the slack
  runs slk1250cw1 and slk1062cw1 in both records.
* D6 (minor). The margins of the repair stages (correlation record,
  section 6) are stated from the wrong view in part. The repair sessions
  time both corners as scenes of one session, the finish session's view.
  In that view on e1, hold at FF reads at most 3.7 ps high (converter
  inputs) and 3.4 ps high elsewhere (macro inputs at ``clk_div4``, 23.6 ps
  of slack, and ``clk_core`` to ``clk_div2``). The 4.4 ps of the record
  comes from the one-corner view. Setup reads up to 5.4 ps high at SS
  (test inputs, 324.7 ps of slack) and 7.2 ps at FF, not at most 1.0 ps.
  No repair session times TT, where the least hold outside the converter
  inputs is 25.5 ps on cw1 (``clk_div2`` and ``scan_clk``). The clock tree
  and route stages repair on estimated wires, whose error was not
  measured. The conclusion stands, since every group concerned keeps more
  slack than the error.

  Fixed. Section 6 of the correlation record gives the figures of the
  scenes view, the TT case and that the error of the estimated wires was
  not measured.
* D7 (minor). The window step is robust on cw1, but two of its statements
  do not hold and one case is left to the finish stage. The rerouted wires
  moved ``dac_level[2]`` by 0.65 ps (setup at SS 7.23 ps in the first
  round's table, 6.58 ps on the layout), not at most 0.4 ps. A second
  round is taken only under 5.0 ps, which leaves 1.0 ps for that move. An
  input whose best choice stays under the aim is printed and the ECO stage
  goes on, so the miss shows only at the finish stage's timing. The step
  judges each choice at the register's data pin alone, while the AND2 of
  each strobe shares its other input with a net of many loads (``net858``
  has 14 loads and ``net4322`` 16), and the AND2x6 of ``dac_strobe[1]``
  loads ``net858`` more than the AND2x2 it replaced. On cw1 no other group
  moved by more than 0.6 ps in sign-off at either grade (rvc1062 and the
  record's table of release 1.6 against cw1 at 1.25 GHz).

  Fixed. The ECO stage stops when an input stays under the aim after its
  last round, and the window record gives the 0.65 ps move and the AND2
  nets, which the final timing judges.
* D8 (minor). The finish stage no longer writes its electrical and path
  reports, and the final folder of cw1 still holds those of the earlier
  build (``electrical.rpt``, ``slack_*.rpt`` and ``paths_*.rpt``, made
  before the present window step). The final timing and the window tables also
  set their own thread counts (five sessions of two threads, and three of
  two), whatever THREADS says. The slew and capacitance reports of
  slk1250cw1 and slk1062cw1 show no violation at any corner, with 90.1 ps of
  slew slack at SS.

  Fixed in part. Each final timing session writes the slew, capacitance
  and fanout violators beside its table. The stale reports were left by a
  copied build folder, and a build from a clean clone has none. The
  session counts stay fixed at five sessions of two threads for the final
  timing and three for the window tables, so that their results do not
  depend on THREADS, and the record states them.

The present ECO and finish scripts, run again from cw1's routed database,
made the same final DEF (ceedebc6ff84) in one round, where cw1's own ECO
log, made with an earlier draft of the step, shows a second round that
changed no cell. The cases are listed in Table 9-1. Its figures are the
reviewer's, on cw1 at 1.25 GHz unless the case says otherwise, with those of
e1 in parentheses.

.. list-table:: Table 9-1. Cases of the release 1.7 timing correlation and converter window
   :header-rows: 1
   :widths: 5 22 45 28

   * - ID
     - Case
     - Finding
     - Cover
   * - G1
     - Group definition and sign-off reference.
     - Holds. A group is one check at one corner and mode over the
       endpoints whose worst path the flow's session puts there, and
       sign-off's figure is the worst of its own endpoint slacks over the
       same endpoints. Endpoints are matched by mode, corner, check, role
       and pin, and an endpoint that only one side times is a miss.
     - Reading of the correlation script. rvc1250 and rvc1062, 0 misses.
   * - G2
     - Final timing against sign-off, 1 ps in every group.
     - Holds at both grades. 217 groups, 325,074 endpoint checks, largest
       difference 0.000 ps at 1.25 and at 1.0625 GHz. No sign-off endpoint
       is untimed and the flow times none that sign-off lacks.
     - rvc1250 against slk1250cw1, rvc1062 against slk1062cw1.
   * - G3
     - Final timing fails on a negative slack and under the 4 ps aim.
     - Holds after the change made during the review (D1). rvf10 fails
       on -3.4 ps, rvf3 on 3.6 ps, and the rule's own run on cw1 gave the
       same.
     - rvfa, rvf10, rvf3. The fault rule's run on cw1.
   * - G4
     - Cause, the router's extraction.
     - Capacitance holds (60.73 against 55.08 pF), via resistance does not
       (D2).
     - rvx0, rvx1, the router's SPEF of e1 and sign-off's SPEF of
       slk1250e1 compared net by net.
   * - G5
     - Cause, macros in the mean clock arrival.
     - Holds. Without the LEFs the shift mode's reference register at TT
       is ``u_ifft.u_stage1.u_butterfly.lower_out[5]``, with them
       ``u_back_end.u_bank.u_rotator.pair1_sum[13]``, as in slk1250cw1,
       and the port slacks move by 1.74 to 1.79 ps (test inputs hold
       32.00 against 33.74 ps). In functional mode the window tables,
       timed without the LEFs, agree with sign-off within 0.005 ps.
     - rvm, rvw.
   * - G6
     - Causes, scenes of one session, no TT, path record stall.
     - Read, not rerun. The tables of e1 show the finish session's
       differences of up to 67.7 ps and 72 groups at TT untimed. In rvm a
       search from a port as the first query had not ended after two
       minutes, and ended once a full update had been made, as the
       record describes for the window step.
     - Tables of e1 at 1.25 GHz. rvm.
   * - G7
     - Window derivation.
     - Two terms wrong, window 14.6 ps not 12.8 ps (D4).
     - Path reports of slk1250e1, SS.
   * - G8
     - Means weighed.
     - Holds. The branch offset moves all seven inputs alike while their
       windows differ, and placing the port registers anew would move
       every group. The cells reach the aim with 1.6 ps to spare.
     - Window record, slk1250e1 and slk1250cw1.
   * - G9
     - Choice rule (all cells, six checks, 0.25 ps tie, round rule).
     - Holds on cw1. 4,896 choices a corner, and the chosen rows of the
       last tables equal sign-off within 0.005 ps at all 42 checks. The
       reroute moved one input by 0.65 ps (D7).
     - rvw.
   * - G10
     - Aim at the converter inputs, both grades.
     - Holds. Setup 6.6 ps at SS (``dac_level[2]``), hold 8.5 ps at SS,
       5.6 ps at TT and 7.7 ps at FF (``dac_level[0]``), the same hold at
       1.0625 GHz and 147.8 ps of setup there (11.2, 1.6, 1.8 and 5.5 ps).
     - slk1250cw1, slk1062cw1 (slk1250e1).
   * - G11
     - Other groups within 1 ps of release 1.6.
     - Holds at both grades. Only the hold of ``clk_core`` to
       ``clk_div2`` moved, by 0.6 ps at SS and 0.5 ps at TT and FF (D5).
     - rvc1062 (slk1062e1 against slk1062cw1) and the record's table of
       slk1250e1 against slk1250cw1.
   * - G12
     - Cells on the path used by other paths.
     - Each path cell drives one pin. The strobes' AND2 gates share their
       other input with nets of many loads, which the step does not time
       (D7). No other group moved by more than 0.6 ps.
     - Final netlist of cw1. rvc1062 and the record's table of release 1.6
       against cw1 at 1.25 GHz.
   * - G13
     - Scan paths and shift mode through the swapped cells.
     - Holds. The converter inputs are not timed in shift mode, and the
       swapped cells lie on the data pins only. The least SI hold at the
       converter registers is 49.5, 35.2 and 23.2 ps at SS, TT and FF
       (49.6, 35.3 and 23.2 ps).
     - Final timing tables of cw1, shift mode at SS, TT and FF. The shift
       data pin check was not run on cw1.
   * - G14
     - Chain hold.
     - Holds. Shift hold is at least 13.5 ps at FF, 25.5 ps at TT and
       41.8 ps at SS, as in release 1.6.
     - rvc1250.
   * - G15
     - SLVT share.
     - The step adds one SLVT cell net (three taken, two given up).
       Negligible, but the share check was not run on cw1.
     - Final netlist of cw1 against e1.
   * - G16
     - Slew and capacitance of the swapped cells.
     - Holds. No violation at any corner of either grade. The finish stage
       no longer reports them (D8).
     - Slew and capacitance reports of slk1250cw1 and slk1062cw1.
   * - G17
     - Routing after the window step.
     - Holds in the flow. The window step's and the finish stage's DRC
       and antenna reports are empty. Sign-off's DRC, LVS and antenna
       checks were not run on cw1.
     - Reports of cw1's ECO and finish stages.
   * - G18
     - Repair stage margins.
     - Conclusion holds, figures partly wrong (D6).
     - Tables of e1, final timing tables of cw1.
   * - G19
     - The present scripts make the layout under review.
     - Holds. The rebuild from cw1's routed database gave DEF
       ceedebc6ff84 in one round, with the same netlist and SPEF.
     - Hash of the rebuilt final DEF, netlist and SPEF against cw1.
   * - G20
     - Hand-off.
     - Open. The final SPEF is now sign-off's, so the hand-off views take
       it, but no views were built on cw1, and CI does not run the final
       timing (D3).
     - Hand-off rules, CI rule.

The review ran no sign-off of its own. Its sign-off figures come from the
slack runs slk1250e1, slk1062e1, slk1250cw1 and slk1062cw1, which checked
slack alone. Power, IR drop, DRC, LVS, antennas, clocks, the electrical
checks, equivalence and the goals were not checked by sign-off on cw1, and
no hand-off views, clock report, SLVT share, scan shift or shift data pin
check were run on it. The causes of sections 3.2 and 3.5 of the
correlation record were read from their tables and not rerun, and the
path record was not run in its committed form, since the e1 path record
sessions seen ran in the timer without the LEFs on the router's SPEF. The
release 1.5 layout was not compared.
