.. ============================================================================
.. interface.rst : ports, registers and bus behaviour of the block
.. ============================================================================

==============================
Marietta-DMX Interface
==============================

1. Design
=========

Marietta-DMX takes payload bytes on an 8-bit valid/ready stream and delivers
two 8-bit converter samples in every cycle of ``clk_core``. A 32-bit AHB-Lite
slave on ``hclk`` holds the configuration registers and gives access to the
status counters and the mapper's subcarrier table. The configuration registers
live on ``hclk`` and are copied as one image into shadow registers on the
div4 side, which the datapath uses. Status and table accesses cross to the div4
side through the same handshake and insert wait states until it answers.

The block is made in two speed grades, with ``clk_core`` at 1.0625 GHz or
1.25 GHz. They share the ports, the budgets, the registers and the bus
behaviour. The one bound that changes with the grade is the opening of the
payload port after a core reset (4.3), which counts core cycles across the
``hclk`` crossing.

Every output port is driven by a flop, and every input port except the clocks,
the resets and the test controls goes to a flop first. Budgets are the input
and output delays allowed outside the block, counted from the mean clock
arrival at the port registers, and their minimum is 0.

2. Ports
========

The ports are listed below by interface. The clock column names the clock
that samples an input or launches an output.

.. list-table:: Table 2-1. Ports
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - Port
     - Dir
     - Clock
     - Budget
     - Function
   * - ``clk_core``
     - in
     -
     -
     - Core clock, 1.0625 GHz or 1.25 GHz by grade. The divided clocks of
       half and a quarter of its frequency (531.25 MHz and 265.625 MHz, or
       625 MHz and 312.5 MHz) are made from it inside the block.
   * - ``rst_core_n``
     - in
     - async
     -
     - Core reset, active low. Assertion is asynchronous and release is
       synchronized to ``clk_core``. The path to the synchronizer is timed
       within one ``clk_core`` period.
   * - ``hclk``
     - in
     -
     -
     - AHB-Lite clock, 250 MHz at both grades, asynchronous to
       ``clk_core``.
   * - ``hresetn``
     - in
     - hclk
     - 2.0 ns
     - AHB-Lite reset, active low, synchronous to ``hclk``.
   * - ``pl_data[7:0]``
     - in
     - clk_core
     - 0.424 ns
     - Payload byte.
   * - ``pl_band[1:0]``
     - in
     - clk_core
     - 0.424 ns
     - Band of the byte.
   * - ``pl_sos``
     - in
     - clk_core
     - 0.424 ns
     - High on the first byte of a symbol.
   * - ``pl_valid``
     - in
     - clk_core
     - 0.424 ns
     - The byte on ``pl_data`` is valid.
   * - ``pl_ready``
     - out
     - clk_core
     - 0.424 ns
     - The block takes the byte. A byte is transferred at each ``clk_core``
       edge at which ``pl_valid`` and ``pl_ready`` are both high. Low after a
       core reset until the configuration has reached the core side (4.3).
   * - ``dac_sample0[7:0]``
     - out
     - clk_core
     - 0.612 ns
     - Earlier converter sample of the cycle, two's complement.
   * - ``dac_sample1[7:0]``
     - out
     - clk_core
     - 0.612 ns
     - Later converter sample of the cycle.
   * - ``dac_valid``
     - out
     - clk_core
     - 0.612 ns
     - The samples belong to the output stream.
   * - ``dac_strobe[2:0]``
     - in
     - clk_core
     - 0.612 ns
     - Converter strobe, codes defined in section 4.6 of the specification.
   * - ``dac_level[4:0]``
     - in
     - clk_core
     - 0.612 ns
     - Converter FIFO level, codes defined in section 4.6 of the
       specification.
   * - ``ahb_hsel``
     - in
     - hclk
     - 2.0 ns
     - Slave select.
   * - ``ahb_haddr[15:0]``
     - in
     - hclk
     - 2.0 ns
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - hclk
     - 2.0 ns
     - Transfer type. Only bit 1 is used, so NONSEQ and SEQ start a transfer
       and IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - hclk
     - 2.0 ns
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - hclk
     - 2.0 ns
     - Transfer size. Only 2 (word) is legal.
   * - ``ahb_hready``
     - in
     - hclk
     - 2.0 ns
     - Bus ready, the previous data phase on the bus ends.
   * - ``ahb_hwdata[31:0]``
     - in
     - hclk
     - 2.0 ns
     - Write data, sampled in the data phase.
   * - ``ahb_hrdata[31:0]``
     - out
     - hclk
     - 2.0 ns
     - Read data, valid in the cycle in which ``ahb_hreadyout`` is high and
       ``ahb_hresp`` is low at the end of a read.
   * - ``ahb_hreadyout``
     - out
     - hclk
     - 2.0 ns
     - Data phase ends. High after ``hresetn``.
   * - ``ahb_hresp``
     - out
     - hclk
     - 2.0 ns
     - Response, 0 for OKAY and 1 for ERROR.
   * - ``scan_clk``
     - in
     -
     -
     - Scan shift clock, 100 MHz at both grades, used only while
       ``test_mode`` is high.
   * - ``test_mode``
     - in
     - static
     -
     - Selects ``scan_clk`` at the core and ``hclk`` clock roots and opens the
       divider gates. Low in functional operation.
   * - ``scan_en``
     - in
     - scan_clk
     -
     - Scan shift enable, also the test enable of every functional clock gate.
       Low in functional operation.
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     -
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     -
     - Scan chain outputs. The chains are stitched in the layout, and the RTL
       drives these ports low.

The payload stream format and its error cases are given in section 4.1 of the
specification, and the converter sample order in section 3.6.

3. Registers
============

3.1 Register map
----------------

All registers are 32 bits wide and are accessed as words. Bits that no field
defines read as 0 and are ignored on write. The registers below the address
0x100 are on ``hclk`` and answer even while the core is in reset. The
registers from 0x100 up are on the core side.

.. list-table:: Table 3-1. Register map
   :header-rows: 1
   :widths: 16 20 8 56

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - Block identifier, 0x4D440100.
   * - 0x004
     - CTRL
     - RW
     - Loop enable.
   * - 0x008
     - BAND_ENABLE
     - RW
     - Band enables.
   * - 0x00C
     - FRAME_LENGTH
     - RW
     - Frame length of the budget loop.
   * - 0x010
     - FINAL_CLIP
     - RW
     - Final clip limit.
   * - 0x014
     - THRESHOLD_STEP
     - RW
     - Threshold step of the budget loop.
   * - 0x018
     - THRESHOLD_MIN
     - RW
     - Lowest band threshold of the budget loop.
   * - 0x01C
     - STATUS
     - RO
     - State of the configuration port.
   * - 0x020 + 0x10 b
     - BAND_CONFIG b
     - RW
     - Symbol size code and cyclic prefix of band b.
   * - 0x024 + 0x10 b
     - BAND_THRESHOLD b
     - RW
     - Clip threshold of band b.
   * - 0x028 + 0x10 b
     - BAND_MARGIN b
     - RW
     - Loading margin of band b.
   * - 0x100 + 0x10 b
     - THRESHOLD_NOW b
     - RO, core
     - Threshold that band b's clip uses now.
   * - 0x104 + 0x10 b
     - DROPS b
     - RO, core
     - Symbols of band b dropped while the band was disabled.
   * - 0x108 + 0x10 b
     - UNDERRUNS b
     - RO, core
     - Underruns of band b.
   * - 0x10C + 0x10 b
     - PAYLOAD_ERRORS b
     - RO, core
     - Payload errors of band b.
   * - 0x140
     - FRAME_COUNT
     - RO, core
     - Frames sent.
   * - 0x144
     - CONVERTER
     - RO, core
     - Converter level watermarks and strobe count.
   * - 0x2000 + 4 i
     - TABLE i
     - RW, core
     - Subcarrier table entry i = 512 b + k, for band b and subcarrier k.

Every other address is unmapped, including 0x02C + 0x10 b and the range from
0x060 to 0x0FC.

3.2 Fields
----------

The fields of every register are listed below with their reset values.

.. list-table:: Table 3-2. Register fields
   :header-rows: 1
   :widths: 22 10 22 12 34

   * - Register
     - Bits
     - Field
     - Reset
     - Function
   * - CTRL
     - 0
     - loop_enable
     - 0
     - The budget loop moves the band thresholds (section 4.6).
   * - BAND_ENABLE
     - 3:0
     - band_enable
     - 0
     - Bit b enables band b (sections 4.2.1 and 4.4.7).
   * - FRAME_LENGTH
     - 15:0
     - frame_length
     - 1024
     - Frame length in div4 cycles.
   * - FINAL_CLIP
     - 12:0
     - final_clip
     - 8191
     - Final clip limit.
   * - THRESHOLD_STEP
     - 7:0
     - threshold_step
     - 16
     - Threshold change per frame.
   * - THRESHOLD_MIN
     - 14:0
     - threshold_min
     - 256
     - Lowest threshold the loop sets.
   * - STATUS
     - 0
     - core_reset
     - see 4.3
     - The core side is in reset, as seen through a synchronizer.
   * - STATUS
     - 1
     - copy_pending
     - 1
     - The shadows do not yet hold the registers' values.
   * - BAND_CONFIG b
     - 1:0
     - size
     - 3
     - Symbol size code, N = 64 << size.
   * - BAND_CONFIG b
     - 14:8
     - cp
     - 0
     - Cyclic prefix in samples, limited to N/4.
   * - BAND_THRESHOLD b
     - 14:0
     - threshold
     - 0x7FFF
     - Configured clip threshold.
   * - BAND_MARGIN b
     - 23:0
     - margin
     - 0
     - Loading margin of the budget loop.
   * - THRESHOLD_NOW b
     - 14:0
     - threshold
     - 0x7FFF
     - Threshold in use. It follows BAND_THRESHOLD b while the loop is off
       (section 4.6).
   * - DROPS b
     - 15:0
     - drops
     - 0
     - Saturating count.
   * - UNDERRUNS b
     - 15:0
     - underruns
     - 0
     - Saturating count.
   * - PAYLOAD_ERRORS b
     - 7:0
     - short
     - 0
     - Symbols that ended short, saturating (section 4.1).
   * - PAYLOAD_ERRORS b
     - 15:8
     - long
     - 0
     - Symbols that ran long, saturating (section 4.1).
   * - FRAME_COUNT
     - 15:0
     - frame_count
     - 0
     - Saturating count of frames.
   * - CONVERTER
     - 4:0
     - level_min
     - 31
     - Lowest converter level seen (section 4.6).
   * - CONVERTER
     - 12:8
     - level_max
     - 0
     - Highest converter level seen (section 4.6).
   * - CONVERTER
     - 23:16
     - strobe_count
     - 0
     - Saturating count of converter strobes (section 4.6).
   * - TABLE i
     - 7:0
     - gain
     - none
     - Gain of subcarrier k.
   * - TABLE i
     - 11:8
     - bits
     - none
     - Bit count of subcarrier k. Values above 8 act as 8.

Bits 15:12 of a table entry are not stored and read as 0. The table has no
reset and keeps its contents through both resets. The core-side counters clear
only when the core is reset. The reset values of the core-side registers hold
once the core reset has ended (4.3). Table entry i is held in table
macro b >> 1, word (b & 1) x 128 + k / 4, lane k mod 4.

4. Bus Behaviour
================

4.1 Transfers
-------------

A transfer is accepted at an ``hclk`` edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Its data phase starts at that
edge and ends at the first later edge at which ``ahb_hreadyout`` is high. The
wait states of a data phase are its cycles with ``ahb_hreadyout`` low. Write
data is taken in the data phase, so ``ahb_hwdata`` must be valid at its last
edge and, for a core-side write, at every edge of its data phase.

The wait states of a legal transfer are given below.

=================================  ==================================
Transfer                           Wait states
=================================  ==================================
register write, no copy in flight  0
register write, copy in flight     1 to 8
register read                      exactly 1
status read, table read or write   at most 32
=================================  ==================================

A core-side access starting in the first 16 ``hclk`` cycles after ``hresetn``
is released has at most 48 wait states. Back-to-back transfers are accepted,
including a read of a register in the data phase of a write to it, which
returns the new value.

4.2 ERROR responses
-------------------

A transfer gets the two-cycle ERROR response, one cycle with ``ahb_hreadyout``
low and ``ahb_hresp`` high and one with both high, in each case below.

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0.
* The address is unmapped.
* A write is made to a read-only register (ID, STATUS and every core-side
  register below 0x2000).
* A status or table access finds the core in reset, or the core reset arrives
  while it waits.

An ERROR transfer changes no register and no table entry, except a table
write cut by the core reset, which may or may not have been written. The next
transfer can be presented in the second ERROR cycle and is accepted at its end.

4.3 Resets
----------

``clk_core`` must run at its rated frequency while ``rst_core_n`` is low for
its minimum length before ``hresetn`` is released, and whenever the bus
accesses the block. With ``clk_core`` stopped the core reset does not reach
the ``hclk`` side, and a register write that meets a copy in flight, or a
status or table access, holds ``ahb_hreadyout`` low until ``clk_core`` runs
(Marietta-DMX Integration Datasheet, section 2).

From the first ``hclk`` edge with ``hresetn`` low, ``ahb_hreadyout`` is high,
``ahb_hresp`` is low and no transfer is accepted. The first transfer presented in the cycle after its
release is accepted, and every register then holds its reset value. The shadow
registers on the core side keep their values until a copy of the reset values
reaches them, which is pending at once and starts within the bound of 4.1.
STATUS.core_reset reads 0 in the first two cycles after the release, because
its synchronizer is reset with the slave.

When ``rst_core_n`` falls between ``clk_core`` edges A and A + 1, ``pl_ready``
is low from edge A + 2, so no byte is transferred at A + 3 or later, and
``dac_valid`` is low from edge A + 3 (section 2.3 of the specification). Both
stay low while the core is in reset, and the core reset is seen on the
``hclk`` side within four ``hclk`` cycles of its assertion. From then on
STATUS.core_reset reads 1, status and table accesses end with ERROR after one
wait state, and register accesses behave as in 4.1. STATUS.copy_pending reads
1 while the core is seen in reset. The core reset ends 8 ``clk_core`` cycles
after the release of ``rst_core_n`` has passed its three-flop synchronizer,
and is seen on ``hclk`` two or three cycles later. STATUS.core_reset then
reads 0, a copy of the registers starts by itself, and core-side accesses are
served, after that copy. Every core-side counter reads 0 after the core reset.

After a core reset ``pl_ready`` stays low until that copy has loaded the
registers into the core side, and then follows the room in the payload FIFO.
Unless ``hresetn`` was low in the last 16 ``hclk`` cycles or register writes
hold the copy back (4.4), it rises at most 33 ``clk_core`` cycles (31.1 ns)
after the core reset ends at 1.0625 GHz, and at most 37 cycles (29.6 ns) at
1.25 GHz. The bound is set by four ``hclk`` and four div4 periods, and it is
longer in core cycles at 1.25 GHz because an ``hclk`` period is exactly 5
core cycles there against 4.25 (section 4.7.6 of the specification). The
source may offer payload from the first cycle after the core reset and needs
to watch only ``pl_ready``. It loses no symbol, because every symbol that the
block takes meets the band enables of the registers.
STATUS.copy_pending reads 0 only once the port is open. ``hresetn`` alone does
not hold the port. Table 4-2 in 4.5 gives the port, STATUS and the counters
for each reset.

``rst_core_n`` must be low for at least 4 ``clk_core`` cycles, and also for 3
``hclk`` cycles if an AHB access may be in flight. ``hresetn`` must be low for
at least one ``hclk`` cycle. The two resets are independent and can be
asserted together or in any order. The outcome of a reset that cuts a
transfer is given in 4.4.

4.4 Concurrent requests
-----------------------

The cases in which two requests meet on one register, table entry or
handshake are listed below with their outcome.

.. list-table:: Table 4-1. Outcomes of concurrent requests
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Register write while a copy is in flight
     - The write waits until the copy is done (4.1), is then performed, and a
       new copy follows. A register never changes while a copy is in flight.
   * - Several register writes
     - Each copy takes every register at one instant between writes and loads
       every shadow in one div4 cycle. Writes presented back to back can all
       reach the shadows in one copy, because a copy does not start while a
       register write is in its address or data phase. STATUS.copy_pending
       reads 0 only once a copy holding every completed write has been loaded.
   * - Status or table access while a copy is pending or in flight
     - The copy is done first, then the access, within the bound of 4.1.
   * - Table access against the mapper
     - The access takes the table macro ahead of the mapper's read-ahead and
       ends three div4 cycles after its request is first seen (specification
       section 4.2.4), within the bound of 6. A write that
       has ended before the first byte of a symbol is accepted at the payload
       port acts on the whole symbol. For a symbol whose bytes are already in
       the block, the order is free, and its subcarriers can see old and new
       entries.
   * - Table read of an entry being written
     - The bus orders them. A read after a write's OKAY returns the new entry.
   * - Configuration change against the datapath
     - Size and prefix act together on the symbols that the mapper begins
       after the change (section 4.2.1 of the specification). A band enable
       acts on the symbols that the mapper starts after it, and a disable also
       drops a started symbol that has no grant yet (sections 4.2.1 and
       4.4.7). FINAL_CLIP acts from the
       first pair of the next block, and every block is clipped with one limit
       (section 4.6.1). A new FRAME_LENGTH L acts on the frame in progress,
       which ends with its L-th sample, or with its next sample if it already
       holds L or more. THRESHOLD_STEP, THRESHOLD_MIN and BAND_MARGIN take
       effect at the next frame end, whose threshold update uses the values
       in force then (section 4.6.4). BAND_THRESHOLD is loaded in every div4
       cycle in which the loop is off, the band is not playing or
       ``tx_active`` is low.
   * - Status read against counting
     - The status word is taken in one div4 cycle. Which events of that cycle
       it includes is free.
   * - ``hresetn`` during a table write
     - The entry is written exactly once with the write data, or not at all.
       No other entry is written.
   * - ``hresetn`` during a table or status read, or during a copy
     - The read data is dropped. A copy in flight completes with the values of
       before the reset and is followed by a copy of the reset values.
   * - ``rst_core_n`` during a core-side access
     - The access ends with OKAY if the core side had answered, and with ERROR
       otherwise. A table write that ends with OKAY was written once. One that
       ends with ERROR may or may not have been written, and never with other
       data.
   * - ``rst_core_n`` during a copy
     - The copy is abandoned and repeated after the core reset. The payload
       port opens with the repeated copy.
   * - Register write during the core reset
     - The write is performed, and the first copy after the core reset
       carries it.
   * - Register writes against the copy after a core reset
     - A copy does not start while a register write is in its address or
       data phase, so writes presented back to back without a gap keep
       ``pl_ready`` low until they end.
   * - Converter strobe and level codes in the core reset
     - The codes are defined in section 4.6 of the specification. The
       converter counters and watermarks are held in reset with the core, so
       codes presented then are not counted.
   * - Payload bytes in the core reset
     - No byte is accepted while ``pl_ready`` is low, which lasts until the
       copy after the core reset. A symbol that the core reset cuts is lost.
       Bytes ahead of the first symbol start after the core reset are
       dropped without a count. Payload errors are defined in section 4.1
       of the specification.

4.5 Payload port after resets
-----------------------------

The payload port, STATUS and the core-side counters behave as listed below
after each reset. The copy is the first configuration copy after the last
core reset, and ``pl_ready`` rises at the first ``clk_core`` edge after it has
loaded the registers into the core side. The counters can be read once the
copy is done.

.. list-table:: Table 4-2. Payload port after resets
   :header-rows: 1
   :widths: 22 28 24 26

   * - Case
     - ``pl_ready``
     - STATUS
     - Counters
   * - ``rst_core_n`` alone
     - Low from the core reset until the copy, within the bound of 4.3
       after the core reset ends.
     - core_reset reads 1 while the core is seen in reset. copy_pending
       reads 1 from then until the copy is done.
     - 0 after the core reset. DROPS counts only symbols of disabled bands.
       UNDERRUNS stays 0 while the source keeps every enabled band fed.
   * - ``rst_core_n`` and ``hresetn`` together
     - Low until the copy, which also waits for the first 15 ``hclk`` cycles
       after ``hresetn`` and carries the registers as they are when it
       starts.
     - core_reset reads 0 in the first two cycles after ``hresetn``, then as
       above.
     - 0 after the reset. Unless a write came first, every band is
       disabled, so every symbol taken is dropped and counted in DROPS.
   * - ``hresetn`` held low across a core reset
     - Low until ``hresetn`` is released and the copy after it is done. No
       symbol that the block could send waits, because every band is
       disabled while ``hresetn`` is low.
     - Not readable while ``hresetn`` is low, then as above.
     - DROPS stays 0 while ``pl_ready`` is low, then as above.
   * - Register write during the core reset
     - Rises with the copy, which carries the write.
     - Reads 3 during the core reset.
     - DROPS stays 0 for the bands that the write enabled.
   * - ``rst_core_n`` during a copy
     - Rises with the repeated copy.
     - As ``rst_core_n`` alone.
     - As ``rst_core_n`` alone.
   * - Copy with every band disabled
     - Rises with the copy and then follows the FIFO room.
     - As ``rst_core_n`` alone.
     - Every symbol taken is dropped whole and counted in DROPS of its band.
       UNDERRUNS stays 0.
   * - ``hresetn`` alone
     - Not held. It follows the FIFO room throughout.
     - copy_pending reads 1 until the copy of the reset values is done.
     - The copy disables every band at a symbol boundary, and later
       symbols are counted in DROPS until the bands are enabled again.

5. Test Mode
============

In the shift mode ``test_mode`` and ``scan_en`` are high and only ``scan_clk``
runs. Both clock roots then carry ``scan_clk``, the divider gates pass every
edge, and every functional clock gate is open. The two asynchronous flops of
the core reset synchronizer are not on a chain. In functional operation both
controls must be low.
