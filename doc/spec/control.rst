.. ============================================================================
.. control.rst : clocks, resets and configuration unit
.. ============================================================================

4.7 Clocks, Resets and Configuration
------------------------------------

This unit makes the divided clocks and the domain resets, and carries the
configuration, the table accesses and the status reads between the AHB-Lite
slave on ``hclk`` and the div4 logic. It consists of ``dmx_clock_gen``,
``dmx_reset_sync``, ``dmx_reset_control``, ``dmx_ahb_regs`` (``hclk``) and
``dmx_core_port`` (``clk_div4``). The registers and the bus behaviour seen at
the ports are given in the interface datasheet (Marietta-DMX Interface). This
section gives the logic behind them.

4.7.1 Clock generator
~~~~~~~~~~~~~~~~~~~~~

``core_phase`` is a two-bit counter on the core root that is cleared while the
synchronizer output of section 2.3 is high and otherwise counts up by one in
every core cycle. Two enable flops on the core root are loaded in the same
cycle, so that each is high during the core cycle that ends on the edge its gate
must pass.

============  =========================  ================================
Flop          Next value                 High while ``core_phase`` is
============  =========================  ================================
div2 enable   ``core_phase[0] == 0``     1 or 3
div4 enable   ``core_phase == 2``        3
============  =========================  ================================

Both enables are cleared with the counter, so the divided clocks stop while the
synchronizer output is high. Each enable drives a ``dmx_clock_gate`` on the core
root whose test enable is ``test_mode``. ``div2_first`` is a flop on
``clk_div2`` that takes ``core_phase == 3`` at every div2 edge. It has no reset,
because the first div2 edge after the counter starts already loads it with 0.

4.7.2 Domain resets
~~~~~~~~~~~~~~~~~~~

``dmx_reset_sync`` holds two flops with asynchronous reset from ``rst_core_n``,
which shift in a one, and a plain third flop that takes the inverse of the
second, so its output is active high. ``dmx_reset_control`` holds the three
domain reset flops and one flag on the core root.

* While the synchronizer output is high, the flag is cleared and the three
  reset flops are set. They are therefore set one core cycle after the
  synchronizer output rises.
* Otherwise, in a core cycle with ``core_phase`` = 3, the flag is set, and the
  three reset flops are cleared if the flag was already set.

With the synchronizer output released at core edge E0, the counter leaves 0 at
E1, the first div4 edge is E4 and the resets are released at E8, the second
div4 edge. Every div4 flop therefore sees two edges with its reset asserted
and every div2 flop four. Because the divided clocks stop while the synchronizer
output is high, a div2 or div4 flop keeps its value from the assertion of
``rst_core_n`` until E4. Its reset value is reached only then, and no
verification may expect it earlier.

4.7.3 AHB-Lite slave
~~~~~~~~~~~~~~~~~~~~

``dmx_ahb_regs`` samples ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` at
each ``hclk`` edge. A transfer is accepted at an edge at which all three are
high, and its address, direction and decoded region are registered there.
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are flops. Every ``hclk``
flop uses ``hresetn`` directly as its synchronous reset, and the slave accepts a
transfer at the first edge at which ``hresetn`` is high.

The data phase follows the states below. The states in which ``ahb_hreadyout``
is high end the current data phase and can accept the next transfer.

===========  =========  =======  ================================================
State        HREADYOUT  HRESP    Leaves at the next edge to
===========  =========  =======  ================================================
IDLE         1          0        by the accepted transfer, else IDLE
LOCAL_READ   0          0        RESPOND, with the register loaded into HRDATA
WRITE_WAIT   0          0        WRITE_NOW once ``req`` is low
WRITE_NOW    1          0        as IDLE, writing the register from HWDATA
CORE_WAIT    0          0        CORE_BUSY when the request starts, ERROR_FIRST
                                 when the core is seen in reset
CORE_BUSY    0          0        RESPOND with the read data once ``ack`` is seen,
                                 ERROR_FIRST when the core is seen in reset
ERROR_FIRST  0          1        RESPOND with HRESP held high
RESPOND      1          0 or 1   as IDLE
===========  =========  =======  ================================================

An accepted transfer enters ERROR_FIRST if its size is not a word, its address
is not word aligned or not mapped, or it writes a read-only register. A legal
register read enters LOCAL_READ. A legal register write enters WRITE_NOW, or
WRITE_WAIT while ``req`` is high. A status or table access enters ERROR_FIRST if
the handshake has settled (section 4.7.4) and the synchronized core reset is
high, and CORE_WAIT otherwise.

The configuration registers sit behind a clock gate (test enable ``scan_en``)
that is open only in WRITE_NOW and while ``hresetn`` is low. A written register
keeps only its defined fields.

4.7.4 Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``hclk`` side holds one request in flops without reset: the operation, an
11-bit address (``ahb_haddr[12:2]``), 16 bits of write data, and the
configuration image. It then raises ``req``. The operations are listed below.

====  ============  =========================================================
Code  Operation     Held data used by the div4 side
====  ============  =========================================================
0     copy          configuration image
1     table write   address (table index), write data
2     table read    address (table index)
3     status read   address bits 4:0 (register within the status block)
====  ============  =========================================================

A copy is pending after ``hresetn``, after every register write, and while the
synchronized core reset is high. A request may start only when ``req`` and the
synchronized ``ack`` are both low, the settle counter is zero and the core is
not seen in reset. A pending copy starts first. It loads the image from the
registers through its own clock gate, and it never starts in a cycle in which a
register write is in its address or data phase, so the registers never change
while a copy is in flight except through ``hresetn``. A status or table access
starts from CORE_WAIT when no copy is pending. ``req`` falls when ``ack`` is
seen, and also while the core is seen in reset.

``hresetn`` clears ``req`` and loads a four-bit settle counter with 15, which
then counts down to zero. A request that ``hresetn`` cut can still be executed
by the div4 side, because its ``req`` was high for at least one ``hclk`` period,
which is longer than a div4 period at both grades. Its acknowledge can rise as
late as the sum below after ``req`` fell, given in ns at each grade.

============================================================  ==========  ==========
Step                                                          1.0625 GHz  1.25 GHz
============================================================  ==========  ==========
``req`` seen by the div4 synchronizer (3 div4 edges)          11.3        9.6
operation started (1 div4 edge)                               3.8         3.2
table access done (6 div4 cycles)                             22.6        19.2
``ack`` seen by the ``hclk`` synchronizer (3 ``hclk`` edges)  12.0        12.0
Total                                                         49.7        44.0
============================================================  ==========  ==========

The first request after ``hresetn`` can start 15 ``hclk`` cycles (60 ns) after
the first edge with ``hresetn`` high, and so at least 64 ns after ``req``
fell, which is longer than the sum at either grade. From then on the old
acknowledge is either seen or already gone, and the normal rule keeps the next
request back until it is low. The held data of a request that the div4 side
has seen is therefore never overwritten before that side is done with it.

4.7.5 Core port
~~~~~~~~~~~~~~~

``dmx_core_port`` synchronizes ``req`` with ``dmx_sync`` on ``clk_div4`` and
starts an operation in a div4 cycle in which the synchronized ``req`` is high,
``ack`` is low and no table access is in progress.

* A copy loads every ``cfg_*`` shadow from the image in that cycle and sets
  ``ack``. The shadows sit behind a clock gate (test enable ``scan_en``) that
  is open only for a copy and during ``reset_div4``.
* A status read loads the held read register with the status word of Table
  4.7-1 and sets ``ack``.
* A table access loads ``tbl_write``, ``tbl_index`` and ``tbl_write_data``
  (held, without reset) and raises ``tbl_request``. At ``tbl_done`` it lowers
  ``tbl_request``, loads ``tbl_read_data`` into the 24-bit read register and
  sets ``ack``.

``ack`` falls in the first div4 cycle after the synchronized ``req`` is low.
An operation that has started always finishes, even if ``req`` falls first.
``reset_div4`` clears ``ack``, ``tbl_request``, the synchronizer and the shadows
(to the reset values of the interface datasheet). The read register has no
reset.

``port_closed`` holds the payload port closed after a core reset. It is a div4
flop that ``reset_div4`` sets and a copy clears in the cycle that loads the
shadows, and it holds otherwise. The ingress keeps ``pl_ready`` low while it is
set (section 4.1.2), so after a core reset the port opens only with the band
enables of a copy. Status reads and table accesses leave it set. Because the
divided clocks stop while the synchronizer output is high, the flop is set at
E4 of section 4.7.2, and ``reset_core``, which holds ``pl_ready`` low until E8,
covers the cycles before it. The
synchronized ``req`` keeps its value while the div4 clock is stopped, so it can
be high at E4. ``reset_div4`` then takes precedence over the copy at E4 and E8,
and a copy cut by the core reset is performed only when the ``hclk`` side
repeats it after the reset. ``hresetn`` does not reach the flop.

The status word of each status address is formed as follows.

.. list-table:: Table 4.7-1. Status words
   :header-rows: 1
   :widths: 20 80

   * - Address
     - Read value
   * - 0x100 + 0x10 b
     - ``{17'd0, st_threshold[15b+14:15b]}``
   * - 0x104 + 0x10 b
     - ``{16'd0, st_drops[16b+15:16b]}``
   * - 0x108 + 0x10 b
     - ``{16'd0, st_underruns[16b+15:16b]}``
   * - 0x10C + 0x10 b
     - ``{16'd0, st_long_errors[8b+7:8b], st_short_errors[8b+7:8b]}``
   * - 0x140
     - ``{16'd0, st_frame_count}``
   * - 0x144
     - ``{8'd0, st_strobe_count, 3'd0, st_level_max, 3'd0, st_level_min}``

4.7.6 Wait bounds
~~~~~~~~~~~~~~~~~

The bounds below take three receiving edges for every synchronizer, as with a
metastable first stage, and the six div4 cycles that the mapper may take for a
table access. A request is therefore done and seen at most four div4 and four
``hclk`` edges after ``req`` rises, and ``ack`` is seen low at most as long
after ``req`` falls. The wait bounds are measured from the accepted transfer
and counted in ``hclk`` cycles.

A register write waits only for a copy in flight. That copy began at least one
cycle before the write was accepted, and ``req`` falls when its ``ack`` is
seen, so the write waits at most 8 cycles at both grades.

A table access that finds a copy just started waits for that copy, for its
``ack`` to fall, and for its own request (one ``hclk`` cycle to start, four
div4 edges to the operation, six div4 cycles for the table and four ``hclk``
edges to see ``ack``). Together with the cycle of the accept this gives the
bound of Table 4.7-2, and a status read is shorter by the table time. The
bound stated at the ports is 32 wait states at both grades, and 48 in the
first 16 cycles after ``hresetn`` is released, which adds the settle count.

After a core reset the payload port opens with the first copy (section
4.7.5). With the ``hclk`` side idle and settled, it sees the release of the
domain resets at E8 (section 4.7.2) by its third edge after E8 and raises
``req`` at the fourth. The core port sees ``req`` by its third div4 edge after
that and loads the shadows at the fourth, the div4 edge L, and ``pl_ready``
rises at the first core edge after L. L therefore falls no later than the
last div4 edge within four ``hclk`` and four div4 periods after E8. Four
``hclk`` periods are 17 core periods at 1.0625 GHz and 20 at 1.25 GHz, and
four div4 periods are 16 at both. At 1.0625 GHz the time is 33 core periods,
the last div4 edge within it is E8 + 32, and ``pl_ready`` rises at most 33
core cycles after E8. At 1.25 GHz the time is 36 core periods, a whole
number of div4 periods, so L can fall at E8 + 36 and the bound is 37 core
cycles. A copy held back by ``hresetn`` (settle count) or by register
writes (section 4.7.4) comes later.

The minimum length of ``rst_core_n`` in section 2.3 keeps a cut request from
being seen again after the core reset. The ``hclk`` side lowers ``req`` at most
2 core cycles and 4 ``hclk`` cycles after ``rst_core_n`` falls. The core port
first samples ``req`` again at the div4 edge after the release, at least 3
``hclk`` cycles, 2 core cycles for the synchronizer and 12 core cycles after
the fall, so ``req`` is low by then at both grades.

The figures of these bounds that depend on the grade are given below.

.. list-table:: Table 4.7-2. Bounds at each grade
   :header-rows: 1
   :widths: 52 24 24

   * - Bound
     - 1.0625 GHz
     - 1.25 GHz
   * - Request done and seen, four div4 and four ``hclk`` edges
     - 31.1 ns
     - 28.8 ns
   * - Table access from the accept, both waits and its own request
     - 123.8 ns, 31 cycles
     - 113.6 ns, 29 cycles
   * - ``req`` low after ``rst_core_n`` falls, at most
     - 17.9 ns
     - 17.6 ns
   * - ``req`` sampled again after ``rst_core_n`` falls, at least
     - 25.2 ns
     - 23.2 ns
