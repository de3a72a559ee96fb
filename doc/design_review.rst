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
before it was built, with its own cases in Table 3-1. The severity is serious where data is lost or corrupted, or a target
cannot be met, and moderate otherwise.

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
     - None in the design. The service rule's source starts with the first
       symbol of every band, and section 4.4.10 describes the stop.
     - not run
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

