.. ============================================================================
.. verification.rst : top-level testbench and its test plan
.. ============================================================================

===================================
Marietta-DMX Top-Level Verification
===================================

1. Testbench
============

The top-level testbench ``marietta_dmx_tb`` drives the block at its ports
only and compares every converter sample with the reference model, bit for
bit. It contains the block as ``dut``, an AHB-Lite master
(``ahb_master``), a payload source (``payload_source``), a converter
monitor (``converter_monitor``) and a band tracker (``band_tracker``). It
never reads a signal inside the block, uses no DPI and writes no file.

``clk_core`` runs at the period given by ``+period_ns``. Sign-off runs every
bench run at 0.941176 ns for the 1.0625 GHz grade, and at 0.8 ns for the
1.25 GHz grade, whose design description (``design_1250.json``) sets that
period. ``hclk`` runs at 4.0 ns with its first edge at 1.337 ns. At
0.941176 ns its phase against ``clk_core`` drifts through every value. At
0.8 ns an ``hclk`` period is exactly 5 core periods, so every ``hclk`` edge
falls at the same offset from a ``clk_core`` edge. It still meets each of
the four core cycles of a div4 period in turn, but the runs of the 1.25 GHz
grade no longer sweep the ``hclk`` phase within the core cycle. This is a
weakness of those runs, and it stays, because the testbench is the same at
both grades and is not changed. The runs of section 11, outside the
testbench, reach every phase at 0.8 ns. ``scan_clk``,
``scan_en``, ``test_mode`` and ``scan_in`` are held low. The testbench changes
every input 0.1 ns after a ``clk_core`` edge or 0.4 ns after an ``hclk``
edge and samples every output at the falling edge, because the clock roots of
the block pass through the test clock multiplexers and an input changed at
the edge itself would race with them.

Each run is selected by ``+test=NAME``. ``ring_full``, ``random_order``,
``silent_band``, ``reset_payload`` and ``reset_cases`` can also follow
another run, named after it with a comma, and then start from both resets
again. A run starts with both resets low and the
payload and converter inputs toggling at random (``reset_length`` starts with
no reset at all), has its own watchdog, and prints ``BENCH PASS`` as its last
line only when every check has passed. A failed check prints ``check failed``
with the time and the values seen, and the run ends with ``BENCH FAIL`` and
``$error``. No output is judged before a reset has acted, since the block may
start from any state.

1.1 Components
--------------

The components are listed below.

=====================  ==================================================================
Component              Function
=====================  ==================================================================
``ahb_master``         Single transfers with the address phase, wait states and the
                       two-cycle ERROR response. Records wait states and abandons a
                       transfer that a reset cuts.
``payload_source``     Plays a case's payload bytes with ``pl_valid`` high whenever a
                       byte is left, so the stream is paced by ``pl_ready`` alone. Stops
                       at a given byte and holds a byte on offer until it is taken.
``converter_monitor``  Compares ``{dac_sample0, dac_sample1}`` from the first pair with
                       ``dac_valid`` on, counts valid cycles in a window, and can expect
                       ``dac_valid`` to fall at a given pair and a second stream to follow.
``band_tracker``       Records a converter stream and places each band's expected
                       samples and underrun zeros in it, block by block, and checks
                       that a band starting alone has a full ring and that the bands
                       left waiting could not have started with it (section 3.1).
=====================  ==================================================================

1.2 Port rules checked in every run
-----------------------------------

The checks below run in the background of every run.

====================================================  =======================================
Rule                                                  Source
====================================================  =======================================
``pl_ready`` and ``dac_valid`` low from the third     specification, section 2.3
core edge of ``rst_core_n`` until ten core cycles
after its release
``ahb_hreadyout`` high and ``ahb_hresp`` low from     interface datasheet, section 4.3
the first ``hclk`` edge with ``hresetn`` low
ERROR always preceded by its first cycle              interface datasheet, section 4.2
register write at most 8 wait states, register read   interface datasheet, section 4.1
exactly 1, status and table access at most 32, or 48
in the first 16 ``hclk`` cycles after ``hresetn``
====================================================  =======================================

2. Cases and Reference Model
============================

The expected values come from the reference model through case files in
``tests/cases``, which ``model/generate_cases.py`` writes. The testbench reads
them with ``$readmemh`` from the project root. The top-level model
(``dmx_model.top``) chains the unit models: the front end maps each symbol with
the band configuration in force when the mapper starts it, the IFFT model
transforms it, the buffer model plays the symbols of each band back to back
with their prefix, and the loop model applies the band clips, the filter bank,
the final clip and the threshold law. Every enabled band starts in the same
div4 cycle. That holds for every case compared with fixed pairs, because
none of them sends a band the symbols that fill its ring before the last
band's first symbol (specification, section 4.4.7).

The files of a case are listed below. Each begins with a comment line naming
the generator.

============  =====================================================================
File          Contents
============  =====================================================================
NAME.regs     register writes ``{address[15:0], data[31:0]}``, table entries first
NAME.payload  payload bytes ``{sos, band[1:0], byte[7:0]}``
NAME.expect   converter pairs ``{dac_sample0, dac_sample1}`` from the first valid pair
NAME.info     counts and expected status counters, one word a line
NAME.events   pauses of the source, with a band sample to wait for and register writes
NAME.strobes  frame syncs and watermark clears, at a band sample and core phase
NAME.history  band thresholds after every frame
NAME.bands    each band's played samples ``{first, I[15:0], Q[15:0]}``, band 0 first
============  =====================================================================

A comparison is exact only while no band runs dry before its last symbol,
because the reader resumes after an underrun at a time that the model does
not track. The generator therefore schedules each case roughly (a mapper
group per div4 cycle, an IFFT latency of 150 div4 cycles) and rejects one
whose bands come close to running dry, and the runs check that the underrun
counters read zero while every band still plays. A stream that ends is
compared with its zeros only when no later symbol follows.

The cases of ``mixed`` are checked with the schedule model
(``dmx_model.schedule``) instead, which follows the allocation, the rings and
the readers cycle by cycle and must predict no underrun in any band.

The cases of ``ring_full``, ``random_order`` and ``silent_band`` have no
expected pairs. Their bands start apart and run dry at times that depend on
the start rule, so the generator writes each band's played samples
(``NAME.bands``) and the testbench places them in the stream itself (section
3.1). The generator also runs the schedule model with the common start of
release 1.1 and refuses a case that does not stop, or start, as the case
intends: ``ring_full``, ``random_mixed`` and ``silent_band`` must stop,
``random_equal`` must start. With the full-ring start of release 1.2 the
model must play every symbol of each case, and the generator prints each
band's start cycle and whether it started on a full ring.

Configuration changes in mid-stream are deterministic only if the mapper has
started the last symbol of the old settings. The source therefore waits at a
symbol boundary, and the bytes ahead of that boundary include three dropped
symbols of a disabled band, 1,200 bytes in all. Those cannot enter the
896-byte payload FIFO before the symbol ahead of them has left it, so the
symbol has been started when the change is written.

The third loop case (``loop_margin``) sets the band margins from the first
frame, whose totals come before any decision and so do not depend on the
margins. The margin of band 0 is S_0 - 1 and that of band 2 is S_2, so the
first decision lowers band 0 and leaves band 2. An error of one in
floor(E_f / 4), in either direction, then moves exactly one of the two
thresholds, and the converter stream differs from pair 181 on. The
generator refuses the case if the first decision is not split.

The two excess cases (``excess_moves`` and ``excess_holds``) play all four
bands at 256 points with 1,024-sample frames, and the stream ends before a
second frame does, so it holds one decision. The threshold of each
band is the lowest from 3,000 to 6,000 with bit 10 low at which an I and a Q
magnitude of the band's first frame lie exactly 1,024 above it. Such a
sample is the only one on which a fault in bit 10 of the clip's equality
compare shows (section 9.2). The margins are set from the first frame's
totals S_b. In ``excess_moves`` each margin is S_b - 1, so every threshold
moves at the first decision, and a band excess that is short by one or more
in that frame keeps its threshold in place. In ``excess_holds`` each margin
is S_b, so no threshold moves, and an excess that is over by one or more
moves it. The generator refuses either case if the first decision does not
come out so.

The frame sync of a strobe is placed from the specification's figures only.
The first pair of a stream leaves the ports 30 core cycles after the div4
edge that presents band sample 0 (section 4.6.1), and a strobe in core phase
0 or 1 of div4 cycle T acts at band sample T + 1, in phase 2 or 3 at T + 2
(section 4.6.2).

``tests/run_bench.sh`` regenerates every case into its build folder and fails
when ``tests/cases`` differs, so a change of a unit model cannot leave the
expected values behind.

3. Runs
=======

The runs are listed below with their stimulus and checks. Every run also
keeps the rules of section 1.2.

.. list-table:: Table 3-1. Runs
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - Four bands at 512 points, CP 40, 48 symbols of 2 to 8 bits per
       subcarrier, ``pl_valid`` high throughout, loop on with 512-sample
       frames, all 2,048 table entries written.
     - 24,096 pairs exact. ``FIGURE samples_per_cycle`` over 23,096 core
       cycles, at least 2.0. ``pl_ready`` held the stream back. UNDERRUNS
       zero while every band plays. ``FIGURE workload_start_ns`` and
       ``workload_end_ns`` bound the activity window for power.
   * - ``qpsk64``
     - Four bands at 64 points, CP 16, QPSK, 96 symbols, continuous stream.
     - 6,880 pairs exact, back-pressure seen, UNDERRUNS zero.
   * - ``sizes``
     - Bands at 128, 256, 256 and 512 points with four prefixes, fed in
       proportion to playing time. Then a core reset and one band through
       the size sequence 3 1 2 1 3 2 3 0 1 0 2 0 3 with a new prefix in
       each block (0, 1, 5, 9, 16, 24, 32, 40, 63, 64, 100 and 127, limits
       included), changed in mid-stream, and 36 dropped symbols of a
       disabled band.
     - 8,400 and 60,856 pairs exact. Every ordered pair of sizes passes the
       IFFT back to back. UNDERRUNS zero in the first part, DROPS 36.
   * - ``mixed``
     - Four bands at CP 16 with 8 bits on every subcarrier, so a symbol of
       N points carries N bytes. The source sends each symbol to the band
       whose symbols so far have the least playing time (N + CP samples
       each), ties going to the higher band. One band at 64 points beside
       three at 512, then after a core reset bands 0 to 3 at 64, 128, 256
       and 512 points.
     - 21,600 pairs exact in each part, ending 600 band samples before the
       first band runs out. UNDERRUNS of every band zero while every band
       plays, and read throughout the comparison so that a failure shows
       where each band first ran dry. ``FIGURE mixed_samples_per_cycle`` at
       least 2.0. ``pl_ready`` held the stream back.
   * - ``ring_full``
     - Bands 0 and 1 at 64 points, CP 16, 8 bits on every subcarrier,
       enabled together. The source sends twelve symbols of band 0, then
       band 1's first, then the two bands in turn, 49 symbols in all.
     - Every symbol of each band played once, in order and bit exact, in a
       stream that the tracker explains block by block. UNDERRUNS of each
       band equals its zeros after its start, less the four of the stop.
       A band that starts while another waits has been sent the symbols
       that fill its ring. No byte held by ``pl_ready`` for more than 4,200
       core cycles (section 3.1). DROPS and PAYLOAD_ERRORS zero.
   * - ``random_order``
     - Four bands enabled together, 8 bits on every subcarrier. The source
       sends each band's symbols for about the same playing time in a
       shuffled order with a fixed seed. First ``random_equal``, four bands
       at 64 points and CP 16 (160 symbols), then after a core reset
       ``random_mixed``, bands 0 to 3 at 64, 128, 256 and 512 points and
       CP 16 (131 symbols), whose order fills band 0's ring before band 3's
       first symbol.
     - As ``ring_full``, for each case. Underruns are expected.
   * - ``silent_band``
     - Bands 0, 1 and 2 at 64 points, CP 16, 8 bits on every subcarrier,
       enabled together. The source sends bands 0 and 1 in turn, 16 symbols
       each, and never a symbol of band 2 (design review, S4).
     - As ``ring_full``. Band 2 holds back the common start, so each of
       bands 0 and 1 starts alone on its full ring, and every symbol of
       both is played. UNDERRUNS of band 2 zero.
   * - ``saturation``
     - Band 0 at 512 points, every entry 8 bits at gain 255, payload bytes
       0xFF for two symbols and 0x00 for two, so every subcarrier is
       3,825 + 3,825j and then its negative.
     - 8,256 pairs exact, largest converter sample +127 and smallest -128,
       so neither peak has a wrapped sign.
   * - ``underrun``
     - Bands 0 and 1 (128 and 64 points), one symbol 5 bytes short and two
       long by 9 and 1 bytes, then the source stops.
     - 2,432 pairs exact including the zeros after the last symbol.
       PAYLOAD_ERRORS 1 short and 2 long. UNDERRUNS nonzero and rising.
   * - ``band_enable``
     - Bands 0 and 2 start together. Band 2 is disabled a third into its
       fourth symbol while its fifth is buffered, and three symbols sent
       after the disable are dropped. Then band 0 is disabled in underrun and band
       2 enabled alone. It is disabled and enabled again a third into its
       third symbol while its fifth is in the IFFT, and four new symbols
       follow.
     - 10,400 pairs exact with band 2 ending after its fourth symbol. DROPS
       3. The second stream ends after the third symbol and four zeros with
       ``dac_valid`` falling there, and the restarted stream matches a
       fresh model run.
   * - ``strobe``
     - Bands 0 and 2 at 256 points, loop on, 32-sample frames, step 255,
       thresholds starting at 32,767, then after a core reset at 256, then
       after another at 6,000 with the margins of section 2. Eight frame
       syncs in the four core phases, two with a watermark clear, and eight
       converter levels. After each part, a watermark clear held in every
       core cycle with a level that depends on the core phase, then band 2
       disabled while band 0 plays on in underrun. Then, each after a core
       reset, the two excess cases of section 2, four bands at 256 points
       with one 1,024-sample frame, step 255 and final clip 3,000.
     - 23,136 pairs exact in each part, which fixes the loop latency (D = 12)
       and the frame restart. THRESHOLD_NOW read 12 times must step
       through the model's thresholds. CONVERTER strobe count and
       watermarks. FRAME_COUNT above 100. With the clear held, both
       watermarks read the level of core phase 1, registered at core edge
       E - 2 (specification, section 4.6.2). THRESHOLD_NOW of the stopped
       band 2 reads its BAND_THRESHOLD. In each excess part 5,728 pairs
       exact, and THRESHOLD_NOW of every band reads the model's threshold
       after the first decision, 28 band samples after the frame's last.
   * - ``table``
     - Table writes and read-back with no symbol in flight, then bands 0
       and 1 at 256 points while entries in use are read back, 40 entries
       of the free band 3 written and read, and registers read. Then a core
       reset of 200 cycles.
     - 11,088 pairs exact during the accesses. ERROR for an unmapped
       address, a write to ID, STATUS and a core-side register, a halfword
       and a misaligned access. In the core reset: STATUS reads 3, table and
       status accesses end with ERROR after one wait state, a register
       write is taken and reaches THRESHOLD_NOW after the reset. Table kept.
   * - ``core_reset``
     - ``rst_core_n`` for 16 core cycles in mid-traffic with a table read in
       flight, a status read in the first ``hclk`` cycle after the release,
       four resets of 4 core cycles starting in core phases 0 to 3, and a
       reset started in each of the first 14 ``hclk`` cycles of a table
       write and of a status read.
     - Traffic exact up to the reset. The cut read ends with ERROR or with
       its entry. The first read ends with ERROR. Counters read zero, both
       watermarks hold the steady converter level, and the table is kept. After every phase a fresh stream is exact. A cut write
       leaves the new or the old entry and no other entry changes.
   * - ``hreset``
     - ``hresetn`` for one cycle a third into the third symbol of band 2 at
       512 points, a write and read-back in the first cycle after it, then
       ``hresetn`` started in each of the first 16 cycles of a table write
       and of a status read.
     - The copy of the reset values stops the band after that symbol and
       four zeros, ``dac_valid`` then falls. The first write has no wait
       state and reads back. Every register holds its reset value. Cut
       writes as in ``core_reset``, later reads return their own data.
   * - ``reset_length``
     - No reset at first, with every input and the AHB address phase
       random. Both resets together at their minimum lengths (13 core
       cycles, more than 3 ``hclk`` cycles, and 1 ``hclk`` cycle), then
       each alone (4 core cycles, 1 ``hclk`` cycle), then both again.
     - Registers and counters at their reset values, a read in the first
       cycle after ``hresetn`` and a write in the first cycle after the core
       reset, and a fresh stream exact after each reset.
   * - ``reset_payload``
     - ``qpsk64`` in mid-traffic, then ``rst_core_n`` alone, eight times,
       for 16 to 23 core cycles, so that the release meets ``hclk`` in
       several phases. The source offers ``qpsk64`` again from the first
       core cycle after each release and does not read STATUS.
     - ``pl_ready`` rises within the bounds of section 3.2. After each
       reset 6,880 pairs exact, DROPS of every band zero and UNDERRUNS
       zero.
   * - ``reset_cases``
     - Five cases, the source offering ``restart`` or ``qpsk64`` from the
       first core cycle after the core reset: both resets together in
       traffic; ``hresetn`` held low across a core reset and for 2,000
       core cycles after it; a write of BAND_ENABLE in a core reset of 200
       cycles, which alone enables band 3; a core reset of 16 core cycles
       started 0 to 11 ``hclk`` cycles after a write of BAND_ENABLE that
       enables band 1, so that some of them cut its copy; a core reset of 4
       core cycles started 2 to 11 ``hclk`` cycles after a write that
       disables band 1, with a write that enables it again in the first
       ``hclk`` cycle after ``rst_core_n`` rises, while the core is still
       in reset; BAND_ENABLE = 0 written in a core reset.
     - ``pl_ready`` rises within the bounds of section 3.2 and stays low
       while ``hresetn`` is low. After the copy of the reset values, or of
       BAND_ENABLE = 0, every symbol sent is taken, dropped and counted in
       DROPS, ``dac_valid`` stays low, and ``restart`` configured afterwards
       is exact with DROPS unchanged. After the writes in the reset and
       after each cut copy the stream is exact with DROPS zero.

3.1 Placing the bands in the stream
-----------------------------------

A band that starts late or runs dry shifts its symbols against the others
by a number of cycles that the model does not give, so ``ring_full`` and
``random_order`` cannot compare the stream with fixed pairs. The band
tracker computes the converter stream itself from each band's played
samples, with the band clips, the filter bank and the final clip of the
specification (sections 4.5 and 4.6.1, loop off), and decides for every
block which bands start a symbol in it.

A band plays a symbol to its end once it has started it, and may send zeros
only before its first symbol and between two symbols. At each block the
tracker therefore tries every set of the bands that stand at a symbol
boundary, and keeps a set only if the block and the next three blocks match
the stream for some continuation. A start moves the block's samples by a
few converter steps through the first tap and by far more in the next two
blocks, so exactly one set is left. Where more than one is left, the
tracker looks eight blocks ahead, and if that leaves several or none, the
run fails and names the block and each band's position. A band's zeros are
counted from its first sample to the end of the stream. Once every symbol
has been played, the bands are disabled while in underrun, each stops at
once and sends the four zeros of a stop, and UNDERRUNS must equal its zeros
less those four.

The tracker also checks the start rule of the specification, section 4.4.7.
A band counts as waiting from its enable, whether or not it has been sent a
symbol. Where some bands start in a block while other enabled bands still
wait, each band that starts must have a full ring, so the source must have
sent it at least the symbols that fill one (11, 10, 7 and 4 at 64, 128, 256
and 512 points). The band's size is taken from the length of its first
symbol. The payload source counts each band's symbols from their first byte,
and the tracker keeps the counts of every block as its first pair leaves the
ports. That is after the start, so the counts can only be higher than at the
start and a correct start never fails. A band that starts too early fails
the run with its block and count.

Bands with a ready slot start together as soon as every waiting band has
one, so a full-ring start that leaves bands waiting must leave at least one
of them without a ready slot. The mapper grants symbols in the order sent
and keeps a symbol of N points for N/4 div4 cycles at least, and a symbol
is written N/4 + 143 div4 cycles after its grant when the IFFT does not
hold (specification, section 4.4.3). The tracker takes the order of the
payload and adds, for each band left waiting, the mapper time of the
symbols from its first symbol up to the one that filled the starting
band's ring. Where that time exceeds the band's write time and a margin of
64 div4 cycles for holds, the band had a ready slot at the start. If every
band left waiting had one, the run fails with the block and the bands. A
common start that is late by less than the margin is not seen, and neither
is one held back by a band that has been sent no symbol.

The payload port must keep taking bytes. While the mapper waits for a grant
for a band whose ring is full, the FIFO fills and ``pl_ready`` falls, and it
rises again once the grant comes and the mapper frees seven words. The
reader frees a slot at most one slot's playing time after the slot's last
symbol is written. That gives the bound below, in div4 cycles.

==============================================================  ======
Term                                                            Cycles
==============================================================  ======
slot's last symbol written after its grant (512 points)         269
one slot played, at most for any size and CP                    640
mapper time of the waiting symbol (512 points)                  130
Sum                                                             1,039
==============================================================  ======

The testbench rounds the sum up to 1,050 div4 cycles, 4,200 core cycles.
The bound holds while every symbol carries at least seven FIFO words, as all
symbols of these cases do. A byte held longer
fails the run at once, with the cycle at which ``pl_ready`` fell, the
symbol and byte on offer and the symbols that each band has played.

3.2 Payload port after a core reset
-----------------------------------

From release 1.3 the payload port stays closed after a core reset until the
first configuration copy after it has loaded the shadows (interface
datasheet, section 4.3). The testbench does not see the copy, so it bounds
the first ``pl_ready`` after the reset from the ``hclk`` side, with STATUS
read back to back from the release of ``rst_core_n`` until copy_pending
reads 0.

A copy starts only in an ``hclk`` cycle in which the core is not seen in
reset, and after ``hresetn`` only once the settle count of 15 ``hclk``
cycles has run out. Its request then passes three div4 edges of
synchronizer, at least two div4 periods (8 core cycles), before the shadows
load (specification, sections 4.7.4 and 4.7.5). The acknowledge leaves the
core port in the cycle that loads them, and copy_pending falls only once
the ``hclk`` side has seen it. The first ``pl_ready`` after the reset is
therefore held to the bounds below.

==========================  ===================================================
Bound                       Time
==========================  ===================================================
earliest, core reset alone  end of the last STATUS read with core_reset = 1,
                            and 8 core cycles
earliest, with ``hresetn``  release of ``hresetn``, 15 ``hclk`` cycles and 8
                            core cycles
earliest, write in reset    end of the register write, and 8 core cycles
latest                      end of the first STATUS read with copy_pending = 0
==========================  ===================================================

A copy never starts while a register write is in its data phase, so the copy
that carries a write made in the core reset starts after the write has
ended. While ``hresetn`` is held low no copy can start, so ``pl_ready`` must
stay low throughout. The STATUS synchronizer is reset with the slave, so the
first bound does not apply after ``hresetn``.

3.3 Rules Testbench
-------------------

A second testbench (``tests/rules/rules_tb.sv``) checks three rules of the
specification that the runs of Table 3-1 do not reach. It uses the AHB
master and the pair monitor of section 1.1, the payload source through a
wrapper that fills it with whole symbols and can lower ``pl_valid`` while
``pl_ready`` is low, the same clocks and drive offsets, and a monitor that
checks pairs against the final clip. Each run is chosen with ``+test`` and
runs at both core periods. The runs are listed in Table 3-2.

.. list-table:: Table 3-2. Runs of the rules testbench
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus
     - Pass criterion
   * - ``service``
     - Four bands enabled together in one write, with the table port idle
       and 8 bits on every subcarrier at gains 60 to 255. The source is
       never idle and sends in playing order: bands 3, 2, 1 and 0, then the
       band with the least playing time sent, the higher band on a tie.
       Four bands at 64 points and CP 8 play for 6,000 div4 cycles
       (``service_64``), then bands of 64, 64, 512 and 64 points at CP 16
       for 40,000 div4 cycles (``service_mixed``), with the byte held while
       ``pl_ready`` is low. The source then lowers ``pl_valid`` in every core
       cycle in which ``pl_ready`` is low and offers the byte again once it
       is high. Four bands at CP 8 play 64 points for 6,000 div4 cycles and
       128 and 256 points for 25,000, each with the stream started in each
       of the four core phases of a div4 cycle (``lowered_64_phase0`` to
       ``lowered_256_phase3``), and the mix at CP 16 plays once more
       (``lowered_mixed``). A core reset precedes every case after the
       first.
     - ``dac_valid`` high in every core cycle of every case. UNDERRUNS of
       every band, DROPS and PAYLOAD_ERRORS are 0 (specification sections
       4.1.2 and 4.4.10).
   * - ``clip_change``
     - Band 0 at 512 points, CP 127 and 8 bits is played at FINAL_CLIP 8191
       and recorded. After a core reset it is played again while FINAL_CLIP
       is written 10 times (150, 8191, 150, 82, 236, 128, 320, 1000, 8191
       and 150).
     - With the limit steady, every sample equals clip(y, c) >>> 6. Between a
       write and the end of its copy, each pair matches the old or the new
       limit as a whole, and the old limit never follows the new one
       (specification section 4.6.1). The final excess is not checked.
   * - ``reset_entry``
     - Four bands at 64 points and CP 16, with the payload streaming.
       ``rst_core_n`` falls between core edges A and A + 1, at 12 offsets
       across the core period.
     - ``pl_ready`` high after edge A + 1 and low from A + 2. One byte is
       taken at A + 2 and none from A + 3. ``dac_valid`` is high after A + 2
       and low from A + 3 (specification section 2.3).

``make rules-bench`` runs the three runs, and ``make rules-bench-faults``
runs them on copies of the RTL with a fault put back. ``clip_change`` runs
with the lower clip byte one cycle late, ``reset_entry`` with ``pl_ready``
cleared by the core reset alone, and ``service`` with each of the three
faults below. Each must end on the testbench's own failure, and the same
run must pass on a clean copy of the RTL. Both run in CI. The table below
gives the cases of ``service`` that each of its faults fails, which are the
same at both core periods.

================================================  ==============================================
Fault in ``service``                              Cases that fail
================================================  ==============================================
Mapper rate put back to N/4 + 4 div4 cycles       every case
Packer word closed in every cycle without a byte  ``service_64``, ``lowered_64_phase*``,
                                                  ``lowered_128_phase*``, ``lowered_256_phase2``
Packer word kept open only for a held byte        ``lowered_64_phase*``, ``lowered_128_phase*``,
                                                  ``lowered_256_phase2``
================================================  ==============================================

At 0.8 ns one pair alone catches the clip fault. The pair monitor's expected
words are not used, so ``service`` checks the counters and ``dac_valid``
and not the samples, and the clip check compares against the design's
own recording at limit 8191. The rules testbench runs in Verilator only.

4. Coverage of the Design Review
================================

The table below gives the run that covers each finding of the design review
(design review, table 2-1). B1 to B3 are covered by the layout checks.

=======  ===================================================================
Finding  Run
=======  ===================================================================
O1       ``workload`` and ``qpsk64``, every sample compared
O2       ``sizes``, every ordered pair of sizes through the IFFT
O3       ``strobe``, frame syncs in each core phase
L1       ``hreset`` and ``reset_length``, access in the first cycle
L2       ``table`` (access in the core reset), ``core_reset`` (access cut)
L3       ``hreset`` and ``core_reset``, reset in each cycle of the handshake
L4       ``band_enable`` (disable in mid-symbol), ``hreset`` (band running)
L5       ``sizes``, size and prefix changes within one band
R1       ``workload`` (CP 40, never-idle source)
R2       ``strobe``, convergence from both ends of the range
R3       ``saturation``
R4       ``core_reset``, minimum-length reset in each core phase
R5       ``band_enable``, enable while a symbol of the band is in the IFFT
M1       ``mixed`` (fails on the 1.0 RTL)
M5       ``ring_full`` and ``random_order`` (stop on the 1.1 RTL, pass on 1.2)
M8       buffer unit test, seven scenarios on the 1.0 and the 1.1 RTL
=======  ===================================================================

M2 to M4, M6, M7 and M9 of table 3-1 of the design review are conditions of
the service rule that no run exercises beyond ``mixed`` and ``sizes``. Of
the start rule findings (design review, table 4-1), S1 to S3 are covered by
``ring_full`` and ``random_order``, and the common start of S2 also by the
tracker's check of section 3.1. S4, a band that is enabled and never sent a
symbol, is run by ``silent_band``. S10 is covered by ``hreset`` and
``reset_cases``, and S11, the drop window after a core reset that release
1.3 closes, by ``reset_payload`` and ``reset_cases``.

The cases of the macro clock gate review (design review, table 6-1) are
covered as that table gives. G6 and G8 rest on the scan shift and reset
simulations of the final netlist (section 9), G9 to G11 on the bench runs
and the macro gate check, G13 on the sign-off fault
``macro_gate_late.patch`` and the macro gate check, and G7 (the capture
cycle) is not run.

5. Coverage of the Reset Requirements
=====================================

The requirements on resets are mapped to runs below.

=======================================================  ======================================
Requirement                                              Run
=======================================================  ======================================
each reset alone in mid-traffic                          ``core_reset``, ``hreset``
access in the first cycle after each reset ends          ``core_reset``, ``hreset``,
                                                         ``reset_length``
each reset at its minimum length, alone and together     ``reset_length``, ``core_reset``
from a random start state                                ``reset_length``, every run
                                                         (section 10)
in each cycle of a transfer between clocks               ``core_reset`` (four core phases,
                                                         14 cycles of a table access),
                                                         ``hreset`` (16 cycles)
no port accepts a transfer while its logic is in reset   every run (section 1.2)
payload from the first core cycle after a core reset     ``reset_payload``, ``reset_cases``
(release 1.3)
=======================================================  ======================================

6. Running
==========

``tests/run_bench.sh`` regenerates the cases and compares them, builds the
testbench in Verilator and runs every run with ``+period_ns=0.941176``. It
prints each verdict with its CPU time and the total, and fails above 40
seconds. ``--simulator`` runs the same list in the four-state simulator
through ``tools/simulate.sh`` as well. ``BENCH_BUILD`` sets the build folder
(``build/bench`` by default), ``BENCH_RTL`` the RTL folder (``rtl`` by
default) and
``BENCH_SEED`` the seed of the four-state runs. Names after the options
select runs. Its default list holds all seventeen runs, and
``reset_payload`` and ``reset_cases`` fail on the 1.2 RTL (section 7).
Sign-off's bench check takes twelve runs at most, so the design's run list
names ``mixed``, ``ring_full``, ``random_order`` and ``silent_band``
together in one entry (``+test=mixed,ring_full,random_order,silent_band``),
and adds ``reset_payload`` after ``core_reset`` and ``reset_cases`` after
``hreset``. The same list runs at 0.8 ns in sign-off's bench check of the
1.25 GHz grade (section 1). ``make function`` runs sign-off's function
checks, and ``make ci`` adds the macro clock gate check, the flow through
global placement and equivalence checking.

Two probes are compiled beside the unchanged testbench and read the design
through hierarchical names. ``make macro-access`` counts the clock edges,
enables, reads and writes of every macro clock pin in the workload window,
which the power plan uses (Marietta-DMX Release 1.4 Power Plan).
``make macro-gates`` holds each of the 20 gated macro clock pins to an edge
only with its port enabled and an edge at every enabled edge of its source
clock, on five bench entries, and ``make macro-gates-faults`` shows it
failing on three damaged copies of the RTL in tests/cases/macro_gates
(runs/macro_gates.rst).

The netlist and start-state checks have make targets, listed below with
their wall times on 4 threads (``THREADS``) from the runs of sections 9 and
10. ``gate-workload`` and ``start-states`` build nothing and fail when a
netlist they are given is missing. The other three first bring their
netlist up to date, which can rerun the layout. Their logs go below
``SIM_DIR`` (``build/simulation`` by default) or ``build/checks``. From
release 1.5 ``gate-workload`` runs every netlist at both core periods
(section 9.2). Its times in the table were taken before that, at
0.941176 ns alone.

================================  ===============================================================  ==========
Target                            Runs                                                             Time
================================  ===============================================================  ==========
``scan-shift``                    scan shift of the final netlist                                  4 s
``reset-synth``, ``reset-final``  reset from X of the synthesized or final netlist                 1 s each
``gate-workload``                 ``workload`` from X on the synthesized and final netlists        32 s
``gate-workload``                 all eleven runs from X on both netlists, named in ``GATE_RUNS``  3 min 49 s
``start-states``                  every run of the RTL from all ones and seeds 2, 3 and 5          2 min 27 s
================================  ===============================================================  ==========

7. Results
==========

The results below are from ``tests/run_bench.sh`` on the RTL of release 1.2
(commit ``ea501d4``) with the start check of section 3.1, in Verilator 5.046
with the period of 0.941176 ns. The four-state simulator with seed 1 ran
``ring_full`` and ``random_order`` on the same RTL. Its results for the
other runs are from the RTL of release 1.1 and were not repeated on 1.2.

=============  ===========  =========  ================
Run            Verilator    CPU (s)    Four-state
=============  ===========  =========  ================
workload       pass (2.0)   0.33       pass on 1.1
qpsk64         pass         0.05       pass on 1.1
sizes          pass         0.48       pass on 1.1
mixed          pass (2.0)   0.44       pass on 1.1
ring_full      pass         0.05       pass
random_order   pass         0.28       pass
saturation     pass         0.09       pass on 1.1
underrun       pass         0.04       pass on 1.1
band_enable    pass         0.11       pass on 1.1
strobe         pass         0.43       pass on 1.1
table          pass         0.14       pass on 1.1
core_reset     pass         0.15       pass on 1.1
hreset         pass         0.12       pass on 1.1
reset_length   pass         0.04       pass on 1.1
=============  ===========  =========  ================

The fourteen runs took 2.8 s of CPU time together. Sign-off's bench check
(``--only bench``) passed all 17 of its items on the same RTL. On the 1.1
RTL the eleven runs of release 1.0 took 1.6 s. Every run also passed in
Verilator at core periods of 0.93 and 0.95 ns. Those variants were last
repeated for ``strobe`` alone, after its third part and its watermark and
stopped-band checks were added. The runs from other start states are given
in section 10.

After the two excess parts were added to ``strobe``, the bench script with
``--simulator`` passed every run again in both simulators, and sign-off's
bench check (``--only bench``) passed all 16 of its items. The simulated
time of ``strobe`` grew from 101 to 173 us. On the shared machine it took
0.38 to 0.43 s of CPU time in three Verilator runs, against 0.26 to 0.34 s
for the bench of release 1.0 in the same session, and the eleven runs took
2.5 s together, well under the 40 s limit. The table above predates the
change, and the runs at 0.93 and 0.95 ns were not repeated for it.

The row of ``mixed`` comes from ``tests/run_bench.sh`` on the RTL with the
allocation rule of release 1.1, which also passed at core periods of 0.93 and
0.95 ns. The same run fails on the RTL of release 1.0. There every band of
its first part runs dry between core cycles 1,919 and 2,293 of the stream,
the first mismatch is at pair 2,112, and UNDERRUNS reads 1,655, 1,729, 1,691
and 1,559 at the end of the comparison.

On the RTL of release 1.2 every symbol of ``ring_full`` and
``random_order`` is placed, and the two simulators print the same figures,
given below. A block is one div4 cycle and four core cycles. The stream runs
from the first valid pair until ``dac_valid`` falls after the disable. The
start block of each band is given with the symbols that the source had
sent it by then.

============  ==============  ====================  ====================  ===============================
Case          Symbols played  UNDERRUNS             Start blocks (sent)   Stream, longest ``pl_ready`` hold
============  ==============  ====================  ====================  ===============================
ring_full     30, 19          26, 648               0 (12), 258 (10)      2,430 blocks, 18 cycles
random_equal  40 each         386 each              0 in each band        3,590 blocks, 32 cycles
random_mixed  66, 36, 19, 10  1,252, 1,292, 138,    0 (12), 56 (10),      6,536 blocks, 1,193 cycles
                              26                    1,226 (4), 1,226 (3)
============  ==============  ====================  ====================  ===============================

Band 0 of ``ring_full`` and bands 0 and 1 of ``random_mixed`` start alone on
a full ring, as the schedule model of release 1.2 also predicts, and bands 2
and 3 of ``random_mixed`` start together. The model places the later starts
256, 52 and 1,220 div4 cycles after the first, and the RTL 258, 56 and
1,226. The run record Marietta-DMX Start Rule Bench Runs gives these runs
against release 1.1 in full.

On a scratch copy of the 1.2 RTL with ``ring_full`` held at 1 in
``dmx_playback_control``, every band started as soon as it had a ready
slot. ``random_order`` then failed at the start check, because band 3 of
``random_equal`` started alone at block 0 with 5 of the 11 symbols that
fill its ring, and nine of the twelve runs of the fixed-pair cases failed
their exact comparisons. ``ring_full`` passed on that copy, because its band
0 fills its ring before its first symbol is ready.

The two runs stopped on the RTL of commit ``74fde40``, which has the start
rule of release 1.1, as the schedule model predicts for ``ring_full`` and
``random_mixed``, and failed at the stop bound of section 3.1. The
four-state simulator with seed 1 gave the same figures, which are given
below with core cycles counted from the first byte of the case. The
sign-off fault ``full_ring_start_removed`` puts that start back and
reproduces the stop of ``ring_full`` exactly.

==============  ============================  ===============  ================  ===============
Case            ``pl_ready`` low from         Symbol on offer  Bytes taken       Symbols played
==============  ============================  ===============  ================  ===============
ring_full       core cycle 1,513              24 of 49         1,511 of 3,136    0 and 0
random_equal    at most 32 cycles at a time   none left        10,240 of 10,240  40 in each band
random_mixed    core cycle 3,335              32 of 131        3,333 of 18,816   0 in each band
==============  ============================  ===============  ================  ===============

In ``ring_full`` band 0's ring holds eleven symbols, its twelfth waits for a
slot, and band 1's first symbol never reaches the mapper, so no band
starts. ``random_equal`` sends a symbol of every band before any ring fills,
and it passed on the 1.1 RTL with the figures that it gives on 1.2. The
tracker placed all 160 symbols in 3,590 blocks. The bands sent 360, 260, 20
and 299 zeros between their symbols and 390 in all, and UNDERRUNS read 386
in each band. The schedule model had predicted 276, 162, 0 and 77 zeros
between symbols, which shows why the tracker places the zeros from the
stream rather than from the model. ``random_mixed`` then stops before any
band starts, because band 0's ring is full before band 3's first symbol.

The tracker was seen to fail on a copy of ``random_equal.bands`` with bit 11
of one I sample of band 1 inverted. No placement explained block 1,895, two
samples ahead of the changed one, and the run failed there. A change of bit
6 of the same sample (64) moved no converter sample and passed, as it would
in any run compared at the converter.

The following are not checked. ``mixed`` covers two mixes of sizes, at CP 16
only, and no run uses the minimum CP of 8 for four bands of one size. Its
rate figure counts ``dac_valid``, which stays high while a band sends
underrun zeros, so only the UNDERRUNS reads show a band running dry. Scan shift
and the test mode are not exercised here (section 9.1 covers scan shift on
the netlist). The four minimum-length core resets of the phase sweep start
while the band is in underrun rather than in mid-symbol, and the sweep over a table
access covers its first 14 ``hclk`` cycles for the core reset and 16 for
``hresetn``. Every run passed on the synthesized and the final netlist in
sign-off's gate simulation of run full5 (runs/signoff_full5.rst), and in four
states from X (section 9.2).

The excess parts see a band excess that is wrong in the first frame of their
stream only. An error that appears only in later samples, or that cancels
within the frame, is not seen by them. The clip compare meets a magnitude of
exactly the threshold plus 2^k on purpose only for k = 10. A fault in
another bit of its equality term shows only on a magnitude at the threshold
plus that bit, and no case places one there.

7.1 Runs of release 1.3
-----------------------

The results below are from ``tests/run_bench.sh`` with all seventeen runs,
on the 1.2 RTL (``rtl``, last changed in commit ``ea501d4``) and on the copy
patched for release 1.3 by ``make eco2-rtl`` (``BENCH_RTL``), both in the
work tree of commit ``1f2306c``, in Verilator 5.046 at 0.941176 ns. The
machine was shared, so the CPU times vary by up to a factor of two between
sessions.

=============  ==================  ========  ==========  ========
Run            1.2 RTL             CPU (s)   1.3 RTL     CPU (s)
=============  ==================  ========  ==========  ========
workload       pass (2.0)          0.62      pass (2.0)  0.45
qpsk64         pass                0.09      pass        0.07
sizes          pass                1.03      pass        0.69
saturation     pass                0.11      pass        0.11
underrun       pass                0.05      pass        0.05
band_enable    pass                0.22      pass        0.14
strobe         pass                0.89      pass        0.55
table          pass                0.24      pass        0.15
core_reset     pass                0.30      pass        0.18
hreset         pass                0.17      pass        0.15
reset_length   pass                0.08      pass        0.04
mixed          pass (2.0)          0.97      pass (2.0)  0.65
ring_full      pass                0.06      pass        0.06
random_order   pass                0.57      pass        0.34
silent_band    pass                0.05      pass        0.05
reset_payload  fail, listed miss   0.63      pass        0.35
reset_cases    fail, listed miss   0.73      pass        0.42
=============  ==================  ========  ==========  ========

The seventeen runs took 6.8 s on the 1.2 RTL and 4.4 s on the 1.3 copy.
``reset_payload`` and ``reset_cases`` check the port hold of release 1.3
and stay in the list as misses of the 1.2 RTL. On it ``pl_ready`` rose 6.6
to 12.2 ns before the earliest bound of section 3.2 after every core reset
alone, and after three of the eight resets of ``reset_payload`` the first
symbol of band 0 was dropped (DROPS 1, 4,941 of 6,880 pairs wrong). With
``hresetn`` held low ``pl_ready`` rose 1,940 ns before the copy could load
and 156 bytes were taken. On the 1.3 copy ``pl_ready`` rose 5.1 to 12.5 ns
after the earliest bound and 15.2 to 30.9 ns before the latest, over 34
openings. The run record Marietta-DMX Payload Port Reset Bench Runs gives
both in full. In the four-state simulator with seed 1, ``silent_band``,
``reset_payload`` and ``reset_cases`` passed on the 1.3 copy, with the
openings 5.1 to 12.9 ns after the earliest bound. On the 1.2 RTL
``silent_band`` passed there and the other two failed as in Verilator,
except that the symbol of band 0 was dropped after two of the eight resets
instead of three.

On both RTLs the start blocks of ``ring_full`` and ``random_order`` are
those of the table above, and the common-start check of section 3.1 passed
them. In ``silent_band`` band 0 started alone at block 0 and band 1 at block
20, each with 14 symbols sent, and every symbol of both was placed. On a
scratch copy of the 1.2 RTL that starts a waiting band only on a full ring
once a band plays, band 3 of ``random_mixed`` started alone at block 1,486
while band 2 had a ready slot. The bench of commit ``1f2306c`` passed
``random_order`` on it, and the new check failed it at that block.

Sign-off's bench check (``--only bench``) passed all 17 of its items on the
1.2 RTL with the run list that adds ``silent_band``, in 64 s on 4 threads.
The entries of ``eco/design_eco2.json`` that add ``reset_payload`` and
``reset_cases`` (``+test=core_reset,reset_payload`` and
``+test=hreset,reset_cases``) passed on the 1.3 copy in 0.49 and 0.54 s of
CPU time, and ``+test=mixed,ring_full,random_order,silent_band`` in 0.94 s
on each RTL.

8. Coverage and Mutation Check
==============================

On the RTL of release 1.9 the whole sign-off runs sig1062n2 and sig1250n2
passed the function checks with line coverage 99.8 % and branch coverage
98.0 % at 1.0625 GHz (99.6 % and 97.8 % at 1.25 GHz), mutants 28 of 30
over all modules and 19 of 20 in control logic, and four of four sign-off
faults caught. The survivors are mutants 11 and
20 of the all-modules draw and mutant 107 of the control draw, the same as
on the earlier releases and for the reasons below. The rules testbench of
section 3.3 and the front end unit testbench are not part of these
figures, since sign-off runs the top-level testbench alone.

On the RTL of release 1.4 (commit ``c8c2c04``, run fn14b) the function
checks passed with line coverage 99.8 %, branch coverage 98.0 %, mutants
28 of 30 over all modules and 19 of 20 in control logic, and four of four
sign-off faults caught. The new survivor is mutant 107, ``write_select[2]``
of band 0 stuck at 1 in the enable of that macro's clock gate only. The gate
then opens at every div2 edge, the macro's own enable is unchanged, and no
port of the block differs, so no run of the testbench can see it. The macro
gate check of section 6 fails on it (71,235 edges without access at that
pin in ``workload``), and it stays listed as a survivor of the draw. The
release 1.2 figures follow.

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``)
were run on the RTL of release 1.2 with all fourteen runs and the start
check of section 3.1, and passed. The figures are given below.

=============================  ===============================  ======
Figure                         Release 1.2                      Needed
=============================  ===============================  ======
Line coverage                  99.8 % (1,333 of 1,336)          90 %
Branch coverage                98.0 % (627 of 640)              90 %
Mutants caught, all modules    28 of 30, 1 replaced as proved   26
Mutants caught, control logic  20 of 20, 5 replaced as proved   14
=============================  ===============================  ======

The three lines not covered are the empty ``default`` items of two register
decodes in ``dmx_ahb_regs`` and the ``default`` octant of the twiddle ROM.
The default draw of mutants places none in the full-ring start, which the
start check and the sign-off fault ``full_ring_start_removed`` cover
instead (section 7).

The mutation check of sign-off draws 30 mutants over all modules and 20 more
in control logic, with the default seed, and needs 26 and 14 of them caught.
The counts of caught mutants below are from an earlier RTL, before
and after the third ``strobe`` part and its two checks were added. The draw
is the same in both.

=====================  ======  =====  =========  =================
Draw                   Before  After  Survivors  Proved equivalent
=====================  ======  =====  =========  =================
All modules (30)       26      28     2          1, replaced
Control logic (20)     19      20     0          5, replaced
=====================  ======  =====  =========  =================

The three mutants caught only after the change all fail ``strobe``, each
at one of the new checks. A stuck ``band_playing`` of band 2 keeps the
threshold that the loop made after the band stops, where BAND_THRESHOLD is
expected. An inverted bit 2 of the frame carry of the final excess sum
moves floor(E_f / 4) by one, which flips one of the first decisions of
``loop_margin``. A watermark snapshot taken outside core phase 3 shows the
level of core phase 0 instead of phase 1.

The same two mutants of the all-modules draw survive on release 1.2, with
the excess parts of ``strobe``, ``ring_full`` and ``random_order`` in the
bench, and no test can reach either. Release 1.8 changed ``dmx_egress``
(the clip limit and its lower byte registered at one edge, the excess
measured against a copy of the limit one cycle later), which leaves the
argument for its mutant as it stands.

* ``dmx_egress``, the constant loaded into ``early_magnitude`` while the
  block is not valid, bit 0 inverted. The magnitude of 1 becomes an excess
  only with a final clip limit of 0, and even then it is never summed into
  a frame. A frame lies within ``tx_active``, and its first and last tags
  travel with valid blocks only, so every cycle between them carries a
  valid block.
* ``dmx_ifft_commutator_64``, the reset value of the delay-line address,
  bit 5 inverted. The read address leads the write address by one in every
  cycle, so the delay stays 64 cycles from any start address. Only the
  words read in the first 64 cycles after a reset change. No symbol uses
  them, because the first symbol after a reset passes the 128-word delay
  line of the first stage before it reaches the second.

9. Netlist Simulations
======================

The netlist simulations run in the four-state simulator with run-time copies
of the kit's cell models, their timing paths and checks off. Every register
output has a delay of 10 ps, because the clock trees switch in zero time and
a register would otherwise race the register that it feeds. The figures of
this section come from the synthesized and final netlists of run full5
(layout of commit ``3d7edda``, RTL of commit ``93469dc``), run on 4 threads
by ``make checks`` and ``make gate-workload`` with every run named. The
machine was shared, so the times are wall times under load. The same checks
had passed on the netlists of run full3 with the same results.

9.1 Scan shift
--------------

``make scan-shift`` traces the eight chains of the final netlist from
``scan_in[i]`` to ``scan_out[i]`` through buffers, inverters and lock-up
latches and fails when a scan flop or a latch is on no chain. With ``test_mode`` and ``scan_en`` high it
then shifts a 32-bit maximal-length sequence into each chain for the length
of the longest chain and 256 more clocks. Every bit that has passed its
whole chain is compared with the sequence, inverted once for each inverting
stage, and one wrong bit fails the run. The result is given below.

===========================  ======  ======  =============  ======  ======
Netlist                      Chains  Flops   Bits compared  Result  Time
===========================  ======  ======  =============  ======  ======
final netlist of run full5   8       12,509  6,195          pass    4 s
final netlist of run int1    8       12,709  2,051          pass    -
===========================  ======  ======  =============  ======  ======

The time of the int1 trace was not taken. From release 1.2 the chains are
balanced and three lock-up latches join them, so the longest chain is shorter and fewer bits pass a whole chain in
the 256 extra clocks.

The simulation ran in Icarus Verilog before and gave the same count there.
It was seen to fail on the two damaged inputs below.

=========================================================  ==================================
Damage                                                     Outcome
=========================================================  ==================================
SE pin of ``u_ahb_regs.ahb_hrdata[10]`` tied low           1,755 of 6,195 bits wrong, exit 1
chain header with chain 0 one flop longer than traced      938 of 6,194 bits wrong, exit 1
D pin of ``scan_lockup_7_1`` tied low (run scan12)          trace stops after 1,055 flops of
                                                           chain 7, exit 1
=========================================================  ==================================

9.2 Reset and bench runs from X
-------------------------------

Two checks start a netlist from X. The reset simulation (``make
reset-synth`` and ``make reset-final``) releases both resets after their
minimum lengths and samples ``pl_ready``, ``dac_valid``, ``ahb_hreadyout``
and ``ahb_hresp`` at every edge of their clocks for 400 core cycles. Every
sample must be 0 or 1. ``make gate-workload`` runs the top-level testbench
on a netlist, with the resets that the testbench applies, and each run must
end with ``BENCH PASS`` and every pair exact against the model, as on the
RTL. It runs ``workload`` on the synthesized and the final netlist unless
``GATE_NETLISTS`` and ``GATE_RUNS`` name others, and writes the logs of a
netlist to ``SIM_DIR/workload_NAME``, where NAME is the netlist's folder.
From release 1.5 it makes every run at both core periods, 0.941176 ns and
0.8 ns (``GATE_GRADES``), with the logs of the 1.25 GHz grade in
``SIM_DIR/workload_NAME_1250``. Each run must also have been clocked at the
period asked for, and every throughput that it prints must reach 2.0 samples
per core cycle.

The results on both netlists of run full5 are given below. They were taken
at 0.941176 ns, before the runs at 0.8 ns were added.

========================  ==================================  ==================================
Check                     Synthesized netlist of run full5    Final netlist of run full5
========================  ==================================  ==================================
Reset from X              pass, 494 samples known, 0.7 s      pass, 494 samples known, 0.7 s
``workload`` from X       pass, 24,096 pairs exact, 2.0       pass, 24,096 pairs exact, 2.0
                          samples per cycle, 11.8 s           samples per cycle, 14.2 s
========================  ==================================  ==================================

All eleven runs were also made from X on both netlists with ``GATE_RUNS``
naming them. Each passed, with the wall times below.

=============  ===========  =======
Run            Synthesized  Final
=============  ===========  =======
workload       11.8 s       14.2 s
qpsk64         2.2 s        4.5 s
sizes          15.1 s       29.3 s
saturation     2.5 s        8.0 s
underrun       1.3 s        2.7 s
band_enable    3.3 s        13.2 s
strobe         9.0 s        12.4 s
table          5.2 s        7.3 s
core_reset     5.4 s        40.0 s
hreset         4.8 s        12.1 s
reset_length   5.6 s        9.6 s
=============  ===========  =======

The workload window of both netlists opens 86.5 ns later than in the RTL
run (116,609.8 against 116,523.3 ns), and the run lasts 92 core cycles
longer. The 10 ps register delay causes it, because with the delay cut to
1 ps in a scratch copy of the models the synthesized netlist gave the RTL's
window exactly. ``hclk`` drifts through every phase of ``clk_core``, so
some edges of the two clocks fall within 10 ps of each other, and there the
delay moves a change across an edge. The comparison starts at the first
valid pair and is not affected.

``make gate-workload`` was seen to fail on the inputs below. The last six
are copies of the synthesized netlist with one fault in a band clip, run
with ``GATE_RUNS=strobe`` after the excess parts were added to that run.

===================================================================================  ====================================================
Damage                                                                               Outcome
===================================================================================  ====================================================
synthesized netlist, inverter ahead of ``dac_sample0[3]`` made a buffer              24,096 mismatches in 24,096 pairs, exit 1
synthesized netlist cut after 100,000 bytes                                          compile error, exit 1
netlist missing                                                                      no run, exit 1
synthesized netlist, XOR2 ``_089824_`` of band 3's clip made an XNOR2                ``strobe`` fails, band 3 threshold 3,053 for 3,308,
                                                                                     739 pairs wrong in ``excess_moves`` and 6 in
                                                                                     ``excess_holds``, exit 1
synthesized netlist, XOR2 ``_090550_`` of band 0's clip made an XNOR2                ``strobe`` fails, band 0 threshold 3,032 for 3,287,
                                                                                     646 pairs wrong in ``excess_moves`` and 7 in
                                                                                     ``excess_holds``, exit 1
synthesized netlist, XOR2 ``_074531_`` of band 0's clip made an XNOR2                ``strobe`` fails, band 0 threshold 3,032 for 3,287,
                                                                                     645 pairs wrong in ``excess_moves`` and 6 in
                                                                                     ``excess_holds``, exit 1
synthesized netlist, AND2 ``_093161_`` of band 1's excess bit 3 made an OR2          ``strobe`` fails, band 1 threshold 4,568 for 4,313,
                                                                                     403 pairs wrong in ``excess_holds``, exit 1
synthesized netlist, input B of AND2 ``_093109_`` of band 3's excess bit 5 tied low  ``strobe`` fails, band 3 threshold 3,053 for 3,308,
                                                                                     733 pairs wrong in ``excess_moves``, exit 1
synthesized netlist, input B of AND2 ``_089957_`` of band 2's excess bit 5 tied low  ``strobe`` fails, 12 pairs wrong in ``loop_bottom``,
                                                                                     band 2 threshold 3,026 for 3,281, 739 pairs wrong
                                                                                     in ``excess_moves``, exit 1
===================================================================================  ====================================================

The three XOR2 form bit 10 of the test that a magnitude equals the
threshold, of the Q component for ``_089824_`` and ``_090550_`` and of the
I component for ``_074531_``. The AND2 pass a bit of the Q excess while the
sample clips. Each of the six copies was also run through all eleven runs
of the bench of release 1.0, and all but band 2's passed them. Band 2's
failed ``loop_bottom`` there as well. With the excess parts, all eleven runs passed again
on the clean synthesized netlist (``strobe`` 10.5 s), and ``strobe`` passed
on the final netlist (20.2 s), with the machine under load.

The first of these faults was found before the excess parts existed, and
the reason it passed is as follows. ``_089824_`` feeds the clip's output
register as well as its ``excess`` registers. Made an XNOR2, it changes the
clip only where the Q magnitude is exactly the threshold plus 1,024 and bit
10 of the threshold is low. That sample then passes unclipped, with an
excess of 0 instead of 1,024. No case gave band 3 such a sample, because
band 3 plays below the top threshold only in ``workload`` (4,200 to 4,392),
and a scratch copy of the reference model with the fault wrote every case
file unchanged. A wrong band 3 excess of any other kind would have passed
too. In ``workload`` E_f is zero and S_3 exceeds its margin by at least
38,508 in every frame, so every decision raises the threshold whatever E_3
is, and ``strobe`` played bands 0 and 2 only.

10. Start States
================

``make start-states`` runs every bench run of the RTL from start values
other than the default. It first runs the bench script (section 6) in its
own build folder, which checks the cases, builds the Verilator model and
runs the eleven runs from the default start, all zeros. Each run is then
made from all ones and from random values of seeds 2, 3 and 5
(``START_SEEDS``), in Verilator (``+verilator+rand+reset+1``, or ``+2``
with ``+verilator+seed+N``) and in the simulator with the design in two
states and the testbench in four. Every run must end with ``BENCH PASS`` as
from the default start. The target lists each miss and fails on any.

On the frozen RTL (commit ``93469dc``, scripts of commit ``edae375``) all 88
runs passed, so no miss is listed. The whole target took 2 min 27 s on 4
threads, of which the Verilator build took 110 s. The results and the wall
times of the four starts of each run together are given below. After the
excess parts were added, ``strobe`` alone (``tests/start_state/run.sh`` with
the run named) passed again from all eight starts.

=============  =========  ===============  =========  ===============
Run            Verilator  Verilator time   Simulator  Simulator time
=============  =========  ===============  =========  ===============
workload       4 of 4     1.2 s            4 of 4     2.4 s
qpsk64         4 of 4     0.4 s            4 of 4     1.3 s
sizes          4 of 4     2.5 s            4 of 4     3.5 s
saturation     4 of 4     0.4 s            4 of 4     1.5 s
underrun       4 of 4     0.4 s            4 of 4     1.3 s
band_enable    4 of 4     0.7 s            4 of 4     1.8 s
strobe         4 of 4     1.1 s            4 of 4     2.6 s
table          4 of 4     0.7 s            4 of 4     1.4 s
core_reset     4 of 4     0.8 s            4 of 4     2.4 s
hreset         4 of 4     0.6 s            4 of 4     1.9 s
reset_length   4 of 4     0.4 s            4 of 4     1.1 s
=============  =========  ===============  =========  ===============

Verilator 5.046 starts a register that drives a module output directly at
zero, whatever start it is asked for. The constructor of its model of this
RTL clears 73 such ports instead of drawing them, among them the underrun counter, ``band_playing`` and
``band_sample`` of each symbol buffer, the clip outputs and the read data of
the macro models. Only the simulator's runs start those registers from ones
or random values. This was seen on a scratch copy of the RTL whose underrun
counter had lost its reset. The copy passed from the default start, the
eight simulator runs of ``workload`` and ``qpsk64`` failed with UNDERRUNS
of band 0 at 65,535 (ones) and at 48,824, 44,480 and 21,282 (seeds 2, 3
and 5), and the eight Verilator runs passed.

11. Host Crossing Runs
======================

Two simulations with top modules of their own in tests/crossing drive the
block at its ports and read the crossing between ``hclk`` and the div4 side
through hierarchical names. They leave the testbench unchanged. The record
Marietta-DMX Host Crossing Phase Runs gives their method and figures, which
are summarized below.

``make reset-bound`` applies 401 core resets at each grade with the
``hclk`` side idle, the first ``hclk`` edge after E8 moved through one
``hclk`` period in 10 ps steps, and counts the core cycles from E8 to the
rise of ``pl_ready``. A count must stay within the bound of the
specification, section 4.7.6. Each run is made with plain synchronizers and
with first stages forced to take every change one edge late, the case that
the bound assumes.

=============  =====  ======================  =====
Grade          Mode   Worst count (cycles)    Bound
=============  =====  ======================  =====
1.25 GHz       plain  25                      37
1.25 GHz       late   33, and 37 with an      37
                      ``hclk`` edge at E8
1.0625 GHz     plain  25                      33
1.0625 GHz     late   33                      33
=============  =====  ======================  =====

``make host-phases`` runs the case ``traffic`` at 0.8 ns 17 times, with
``hclk`` periods within 13 ps of 4.0 ns so that its edges walk through
every 10 ps bin of the core cycle, while the host writes and reads
registers and tables and reads status. Every pair of every run was exact,
every read matched the model, and every change of ``req`` and ``ack`` was
answered within its counted edges. ``make reset-bound-fault`` and ``make
host-phases-fault`` run the same targets on damaged copies of the RTL in
tests/cases/crossing, and each copy fails: shadows loaded one div4 edge
late, an extra synchronizer stage, an unsynchronized acknowledge, a
single-stage request and a request started before the acknowledge fell.
All four targets run in CI.

The host runs cover the case ``traffic`` at 0.8 ns only, and make no reset
during the host traffic, so error responses and cut requests are not run
there.

11.1 Drive Offsets of the Simulator Runs
----------------------------------------

The file list of the bench runs in the simulator (tests/run_bench.sh with
``--simulator``, the macro access and macro gate probes and the start-state
runs) lists the top file of the testbench first, because it alone sets a
time unit. Up to release 1.6 it came last, the components took the
simulator's default of 1 ns with 1 ns precision, and their inputs changed
at the clock edge instead of 0.1 or 0.4 ns after it. ``make drive-offsets``
runs every bench run in the simulator with a probe beside the testbench,
which requires every step of the payload source and every change of the
AHB inputs to come at the offset that the testbench states, within 0.5 ps.
``make drive-offsets-fault`` shows it failing with the old order, as it
failed in each of the 17 runs when they were tried. Both run in CI. With
the testbench first, every simulator log of the 17 runs equals the
Verilator log, where five had differed, and the
macro access counts of the power plan are unchanged. The testbench's own
tasks still change ``pl_valid`` at the offset of a core reset, and once at
a ``clk_core`` edge in ``reset_length``. The record Marietta-DMX Drive
Offsets of the Simulator Runs gives the runs and figures.
