.. ============================================================================
.. specification.rst : Marietta-DMX block specification
.. ============================================================================

========================================
Marietta-DMX Transmit Multiplexer
========================================

1. Design
=========

Marietta-DMX is the transmit DSP of one optical lane. It takes payload bytes on
an 8-bit valid/ready stream and delivers two 8-bit converter samples in every
cycle of the core clock. Four independent DMT bands are mapped to QAM,
transformed by one shared IFFT, buffered with their cyclic prefix, clipped,
and stacked by a polyphase synthesis filter bank onto four adjacent channels
of one real signal. A final clip limits the signal to 8 bits, and a budget
loop trims the band clip thresholds once per frame.

The block is made in two speed grades, with the core clock at 1.0625 GHz or
1.25 GHz, from one layout and the same RTL. Because the filter bank's
coefficients are the same at both grades, the channels scale with the clock.
The rates that follow from the core clock are given below.

==================  ================  ================
Figure              1.0625 GHz grade  1.25 GHz grade
==================  ================  ================
sample rate         2.125 GS/s        2.5 GS/s
channel spacing     265.625 MHz       312.5 MHz
==================  ================  ================

The block is implemented flat in ASAP7 as one level, ``marietta_dmx``, with 22
SRAM macros and 55,380 standard cells as built, where about 50,000 were
planned. The number of taps of each filter-bank branch, ``FILTER_TAPS``, is
the sizing parameter, accepted from 3 to 6. The block is built with 3, the
lowest accepted value, and its synthesized netlist (at the 1.25 GHz
constraints, release 1.9) has 55,380 standard cells, 12,734 of them
registers, beside the 22 macros, 11% over the plan. Each further tap is
estimated to add about 2,500 cells. The requirements, the
implementation plan and its design review are the reference documents. Where
this specification differs from the plan, the change and its reason are in
the review's table of findings (Marietta-DMX Design Review, section 2).

The data flow is shown below.

.. code-block:: text

   pl_* -> ingress -> payload FIFO -> unpacker -> mapper -> IFFT -> symbol buffers
   (core)   (core)    (core / div4)    (div4)     (div4)    (div2)  (div2 / div4)
        -> band clips -> synthesis filter bank -> egress, final clip -> dac_*
           (div4)        (div4)                   (core)

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The clocks below are the SDC clock names, with their periods in ns at each
speed grade. ``hclk`` and ``scan_clk`` are the same at both.

============  ============================  ==========  ==========  ==========================================
Clock         Source                        1.0625 GHz  1.25 GHz    Used by
============  ============================  ==========  ==========  ==========================================
clk_core      port ``clk_core``             0.941176    0.8         ingress, FIFO write, egress, final clip,
                                                                    converter status, divider, reset release
clk_div2      clock gate at the core root   1.882353    1.6         IFFT, IFFT delay macros, symbol buffer
                                                                    macros and writers
clk_div4      clock gate at the core root   3.764706    3.2         FIFO read, unpacker, mapper, table, buffer
                                                                    allocators and readers, band clips, filter
                                                                    bank, loop update, core side of the
                                                                    configuration port
hclk          port ``hclk``                 4.0         4.0         AHB-Lite slave, configuration registers
scan_clk      port ``scan_clk``             10.0        10.0        every register, scan shift only
============  ============================  ==========  ==========  ==========================================

An ``hclk`` period is 4.25 core periods at 1.0625 GHz and exactly 5 at
1.25 GHz. The bounds that count core cycles across the ``hclk`` crossing
therefore differ between the grades (section 4.7.6).

A clock multiplexer at the core root and one at the ``hclk`` root select
``scan_clk`` while ``test_mode`` is high. The core root is the output of the
core multiplexer.

The divider is a two-bit counter ``core_phase`` on the core root, which counts
0, 1, 2, 3 and is cleared by the divider reset. Two ICG cells at the core root
make the divided clocks. The enable of the div2 gate is a flop that is high
while ``core_phase`` is 1 or 3, and the enable of the div4 gate a flop that is
high while ``core_phase`` is 3. Each gate therefore passes the core pulse that
begins at the core edge at which ``core_phase`` becomes 0 (div4 and div2) or 2
(div2 only). A divided clock is high for half a core period and its rising
edges coincide with core edges. Both gates have their test enable on
``test_mode``, so that they pass every edge in scan shift.

Every module that needs to know the position of a core or div2 cycle within
the div4 period uses the signals below, which ``dmx_clock_gen`` provides.

=============  ======  ====================================================================
Signal         Domain  Meaning
=============  ======  ====================================================================
core_phase     core    0 in the core cycle that begins with a div4 edge, then 1, 2, 3
div2_first     div2    1 in the div2 cycle that begins with a div4 edge, 0 in the other
=============  ======  ====================================================================

2.2 Transfers between the related clocks
----------------------------------------

Every transfer between ``clk_core``, ``clk_div2`` and ``clk_div4`` is flop to
flop, or flop to a macro clock gate (transfer 6), and is timed as a single
period of the faster clock, with no exception.
Slow-to-fast transfers need no rule, because the slower register changes only
at an edge that the faster clock shares. A fast-to-slow transfer follows one of
the holding rules below, so that the value that the slower clock takes is the
one that the faster side meant.

* **Phase rule**. The faster register is written only in the cycle that ends on
  an edge of the slower clock, and then holds for a whole slower period.
* **Flag rule**. The faster side sets a flag, or changes a toggle, and keeps it
  until the slower side has taken it. Events are at least one slower period
  apart.
* **Static**. The value changes only while the reading side is in reset or
  stopped by a protocol that the specification states.

Table 2-1 lists every transfer.

==  ==========================  ======  ======  ============  ============================================
#   Signal                      From    To      Rule          Notes
==  ==========================  ======  ======  ============  ============================================
1   FIFO write pointer          core    div4    phase         published copy, updated when core_phase = 3
2   FIFO read pointer           div4    core    none needed   slow to fast
3   FIFO word (macro)           core    div4    pointer       read only after the published pointer passes it
4   mapper groups               div4    div2    none needed   div2 takes pair 0 when div2_first = 1
5   symbol-written toggles      div2    div4    flag          one toggle per band, at most one per 32 div2 cycles
6   buffer read address/enable  div4    div2    none needed   macro read in the second div2 cycle of the period,
                                                              and the enable of the macro's clock gate
7   buffer read data            div2    div4    phase         prefetch register loads when div2_first = 0
8   filter bank output, 112 b   div4    core    none needed   captured when core_phase = 0
9   final clip excess, frame    core    div4    flag          held sum and toggle per frame end
10  converter strobe events     core    div4    flag          sticky flag until taken
11  converter level watermarks  core    div4    phase         snapshot register updated when core_phase = 3
12  divided-domain resets       core    div2/4  phase         released at the core edge where core_phase
                                                              becomes 0
13  payload port hold           div4    core    none needed   port_closed, taken by the pl_ready flop
14  final clip limit            div4    core    none needed   slow to fast, limit and its lower byte
                                                              registered at the same core edge
==  ==========================  ======  ======  ============  ============================================

Transfers to and from ``hclk`` are asynchronous. They use two-flop
synchronizers (``dmx_sync``) on request and acknowledge levels and held data
that carries no reset (section 2.4).

2.3 Resets
----------

``rst_core_n`` is asserted asynchronously and released through
``dmx_reset_sync``, two flops with asynchronous reset on the core root followed
by one plain flop, so that both assertion and release reach the logic through
a timed path. Its output clears the divider counter. The resets of the three
related domains, ``reset_core``, ``reset_div2`` and ``reset_div4``, are flops on
the core root. They assert one core cycle after the synchronizer output and
release together at the core edge at which ``core_phase`` becomes 0, eight core
cycles after the synchronizer output releases. The divided domains therefore
see at least two clock edges with their reset asserted. All flops except those
of the synchronizer have synchronous reset.

``hresetn`` is the synchronous reset of the ``hclk`` domain. AHB-Lite releases
it synchronously to HCLK, so it is used directly and timed as an ``hclk``
input, and the first transfer after its release is accepted.

Table 2-2 gives what each reset alone does and its minimum length.

===========  ========================================  ===========================================
Reset        Clears                                    Minimum length
===========  ========================================  ===========================================
rst_core_n   divider, every core, div2 and div4 flop   4 cycles of clk_core, and 3 cycles of hclk
             but held data; not the SRAM contents      if an AHB access may be in flight
hresetn      every hclk flop but held data, so the     1 cycle of hclk
             configuration registers return to their
             reset values
===========  ========================================  ===========================================

``pl_ready`` and ``dac_valid`` are registered, so they follow the asynchronous
assertion of ``rst_core_n`` only at core edges. With the fall between core
edges A and A + 1, the synchronizer output asserts at A + 1 and the domain
resets at A + 2. ``pl_ready`` is cleared by the synchronizer output and is low
from edge A + 2, so no byte is transferred at A + 3 or later. ``dac_valid`` is
cleared by ``reset_core`` and is low from edge A + 3, and the samples that it
marks until then are stream samples. Both stay low while the core side is in
reset. An AHB access to a core-side address (status or table) then ends with
an ERROR response. The core reset state reaches ``hclk`` through a
synchronizer from ``reset_div4``. A core-side access that is waiting when the
core reset arrives ends with ERROR. The configuration registers stay writable,
and their values are copied to the core side again once the core reset has
ended. ``pl_ready`` stays low until that copy has loaded the shadows (sections
4.1.2 and 4.7.6).

2.4 Configuration crossing
--------------------------

The ``hclk`` side (``dmx_ahb_regs``) and the div4 side (``dmx_core_port``) use a
four-phase handshake. The ``hclk`` side holds the operation, address, write
data and the whole configuration in registers without reset, then raises
``req``. The div4 side synchronizes ``req``, performs the operation, places any
read data in a held register without reset, and raises ``ack``. The ``hclk``
side synchronizes ``ack``, takes the read data, and lowers ``req``, and the div4
side then lowers ``ack``. A new request starts only with ``req`` and the
synchronized ``ack`` both low.

``hresetn`` lowers ``req`` and never the held data, so a request that the div4
side has seen completes with the held data and none is repeated. The core
reset lowers ``ack``, and the ``hclk`` side lowers ``req`` while it sees the
core in reset, so both sides meet at the idle state when the core reset ends.

The operations are a configuration copy, a table write, a table read and a
status read. A configuration copy loads every shadow register of section 5
from the ``hclk`` registers in one div4 cycle.

2.5 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en``
are held high by case analysis and only ``scan_clk`` is defined. In ``func``,
both are held low.

3. Data Formats and Unit Interfaces
===================================

3.1 Samples
-----------

All samples are two's complement. A complex sample is written {I, Q}.

==========================  ==============  ==========================================
Point                       Width           Format
==========================  ==============  ==========================================
mapper output               16 + 16 bits    level times gain, at most 3,825 in magnitude
IFFT stage 1 output         16 + 16 bits    scaled by one half
IFFT stages 2 to 9          20 + 20 bits    saturated at each stage
IFFT output                 16 + 16 bits    rounded and saturated from 20 bits
symbol buffer word          64 bits         {u.I, u.Q, l.I, l.Q}, see 3.4
band clip input and output  16 + 16 bits
filter bank output          8 x 14 bits     eight real samples in time order
converter sample            8 bits
==========================  ==============  ==========================================

3.2 Bands and symbols
---------------------

There are four bands (0 to 3). Each symbol of a band has a size N of 64, 128,
256 or 512 points (size code 0 to 3) and a cyclic prefix of CP samples, where
CP is the band's CP field limited to N/4. The mapper takes both together from
the band's configuration when it begins the symbol (section 4.2.1).

3.3 Mapper to IFFT
------------------

The mapper presents one group per div4 cycle. A group holds the subcarrier
pairs (k, k + N/2) and (k + 1, k + 1 + N/2) for an even k, as ``u0`` = X[k],
``l0`` = X[k + N/2], ``u1`` = X[k + 1] and ``l1`` = X[k + 1 + N/2]. The groups of a
symbol follow in increasing k. A symbol's tags (band, size code, CP, buffer
slot) travel with its first group. The IFFT takes pair 0 in the div2 cycle with
``div2_first`` = 1 and pair 1 in the next. When the mapper has no group for a
symbol that it has started, ``map_valid`` is low and the IFFT holds its whole
pipeline in that div2 pair of cycles. Between symbols the IFFT runs on, and
empty cycles pass through it as bubbles.

3.4 IFFT to symbol buffers
--------------------------

The IFFT has a fixed latency, in advancing div2 cycles, for every size. In
output cycle w = 0 .. N/2 - 1 of a symbol it presents time samples x[t] on the
upper path and x[t + N/2] on the lower path, where t is w bit-reversed over
log2(N) - 1 bits. The writer of the symbol's band stores the word
{u.I, u.Q, l.I, l.Q} at word ``base + w`` of the macro in the symbol's slot.

3.5 Symbol buffer slots
-----------------------

Each band owns four 256x64 macros, used as a ring of four slots of 512 samples.
A slot holds whole symbols only: up to 1 of 512 points, 2 of 256, 4 of 128 or 8
of 64. The buffer allocates a symbol's slot and base word when the mapper
starts it, so that the writer needs no state of its own. Section 4.4 gives the
rules.

3.6 Filter bank to egress
-------------------------

The filter bank output register holds eight 14-bit real samples y[8m + r],
r = 0 .. 7, per div4 cycle. The egress sends r = 0 and 1 in one core cycle, r =
2 and 3 in the next, and so on, the lower index on ``dac_sample0``.

4. Units
========

The sections below give each unit's function, exactly enough for the
reference model to match the RTL bit for bit.

.. include:: spec/ingress.rst
.. include:: spec/mapper.rst
.. include:: spec/ifft.rst
.. include:: spec/buffer.rst
.. include:: spec/clip_bank.rst
.. include:: spec/egress_loop.rst
.. include:: spec/control.rst

5. Configuration and Status
===========================

The registers and the AHB-Lite behaviour are given in doc/interface.rst. Every
configuration register has a shadow copy on the div4 side, which the core-side
logic reads. Status values are read through a snapshot taken by the div4 side.

6. Floorplan
============

See doc/floorplan.rst.

7. Clock Trees and Budgets
==========================

See doc/floorplan.rst, section on clock trees.

8. Scan and Clock Gating
========================

Every flop is a scan flop except the two asynchronous flops of each
``dmx_reset_sync``. Eight chains of equal length are stitched by placement,
with a lock-up latch wherever a chain passes from one clock tree to another,
and none ends on the first stage of a synchronizer. The ASAP7 scan
flop has only an inverted output, so each chain inverts once per flop.

Clock gates (``dmx_clock_gate``, an ICG cell with its test enable on ``scan_en``)
stop each band's reader datapath and clip when the band is stopped, the IFFT
and the mapper when no symbol is in flight and no table access is pending, and
the configuration register banks between writes.

8.1 Macro clock gates
---------------------

Each clock pin of a symbol-buffer macro, a mapper table macro and the payload
FIFO macro is driven by a clock gate of its own, enabled by the port's enable
in that cycle, so a macro is clocked only at the edges that read or write
it. The macro models hold their read word between enabled edges, so the gate
changes no value that a register takes. The enable of each gate is the
signal that also drives the macro's enable pin, as Table 8-1 lists.

==============================  ==========  =====  ====================================  ==============
Macro pin                       Gate clock  Gates  Enable                                Enable from
==============================  ==========  =====  ====================================  ==============
symbol buffer ``clk``           clk_div2    16     write_select or read_select           div2, div4
                                                   (``div2_first`` and the div4 read
                                                   state)
mapper table ``clk``            clk_div4    2      table access or mapper read issued    div4
payload FIFO ``wclk``           clk_core    1      ``write_enable`` of the ingress       core
payload FIFO ``rclk``           clk_div4    1      ``read_enable`` (head free, not       div4
                                                   empty)
==============================  ==========  =====  ====================================  ==============

The IFFT delay-line register files are written and read in every cycle of the
IFFT's own gated clock, so they take no gate of their own. Every gate has its
test enable on ``scan_en``, so every macro is clocked at each shift edge, as
in release 1.3. The macro contents are therefore lost in scan shift, and the
macro outputs that reach scan flops are unknown at the capture edge.

The read select of a symbol-buffer macro is formed from div4 registers
(``read_enable_q``, ``read_macro_q``) and ``div2_first``, so the enable of its
gate is a div4-to-div2 transfer (Table 2-1, transfer 6), timed as a single div2
period. A gate sits beside its macro, after the macro's clock branch, so its
clock pin leads the macro pin by the gate's delay (about 45 ps at SS and
20 ps at FF for the ICGx8DC of the layout). The clock report holds each macro
gate's enable to the mismatch target at the gate's clock pin, beside the
macro pin's own inputs.
