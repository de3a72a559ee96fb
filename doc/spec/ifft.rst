.. ============================================================================
.. ifft.rst : IFFT, unit specification
.. ============================================================================

4.3 IFFT
--------

The IFFT (``dmx_ifft``) is a pipelined radix-2 multipath delay commutator with
two paths and nine stages. It takes one subcarrier pair per ``clk_div2`` cycle
and computes, for a symbol of N = 64, 128, 256 or 512 points,

.. code-block:: text

   x[n] = 1/8 x sum over k of X[k] exp(+j 2 pi n k / N)

with the fixed-point steps of section 4.3.4. Every symbol passes all nine
stages. Stage s is active for a symbol when s > 9 - log2(N). The other stages
pass the symbol, so the latency is the same for every size and symbols of any
sizes follow each other without an idle cycle. All registers of the unit, its
three delay macros included, run on one gated copy of ``clk_div2``.

4.3.1 Ports
~~~~~~~~~~~

The ports are listed below. Every output is a register.

==========  =====  ======  ======================================================
Port        Dir    Width   Function
==========  =====  ======  ======================================================
clk_div2    in     1       clock of the unit, gated inside
reset_div2  in     1       synchronous reset of the control
div2_first  in     1       1 in the div2 cycle that begins with a div4 edge
scan_en     in     1       test enable of the clock gate
map_valid   in     1       group valid (div4 register)
map_first   in     1       first group of a symbol
map_last    in     1       last group of a symbol
map_band    in     2       band, taken with the first group
map_size    in     2       size code, taken with the first group
map_cp      in     7       not used
map_slot    in     10      {slot, base word}, taken with the first group
map_u0      in     32      X[k], {I, Q}
map_l0      in     32      X[k + N/2]
map_u1      in     32      X[k + 1]
map_l1      in     32      X[k + 1 + N/2]
ifft_valid  out    1       output pair valid
ifft_first  out    1       output cycle 0 of a symbol
ifft_last   out    1       output cycle N/2 - 1 of a symbol
ifft_band   out    2       band, valid in every valid cycle
ifft_size   out    2       size code, valid in every valid cycle
ifft_slot   out    10      {slot, base word}, valid in every valid cycle
ifft_u      out    32      x[t], {I, Q}
ifft_l      out    32      x[t + N/2], {I, Q}
==========  =====  ======  ======================================================

4.3.2 Stage Plan
~~~~~~~~~~~~~~~~

Stage s combines the samples of its two paths in a butterfly, rotates the
result and passes it to a delay commutator of depth D = 2^(8 - s), which pairs
each sample with the one D cycles later on the same path. The commutator
delays its lower input by D cycles, then either passes both paths straight or
swaps them, and delays its upper output by D cycles. An active commutator is
straight for the first D cycles of each symbol and then alternates every D
cycles, so it ends each symbol swapped and the symbol after it always starts
straight. A passing stage adds nothing to the two paths and holds its
commutator straight. Both paths are then delayed by exactly D cycles.

The rotations follow a radix-2 cubed decomposition over stages 1 to 3, 4 to 6
and 7 to 9, listed below. In it, p is the position of a pair within its
symbol at the stage input (0 to N/2 - 1, counted in advancing cycles), p[i]
is bit i of p, and b is 0 on the upper path and 1 on the lower.

=====  ==========  =====================================  ===========================  ===============
Stage  Commutator  Rotation after the butterfly           Applied when                 Active for N
=====  ==========  =====================================  ===========================  ===============
1      128         +j on the lower path                   p[7]                         512
2      64          +j lower, then W8 both paths           +j: p[6]; W8: p[7] and p[6]  256, 512
3      32          twiddle, both paths                    always, see 4.3.5            128 to 512
4      16          +j on the lower path                   p[4]                         all
5      8           +j lower, then W8 both paths           +j: p[3]; W8: p[4] and p[3]  all
6      4           twiddle, both paths                    always, see 4.3.5            all
7      2           +j on the lower path                   p[1]                         all
8      1           +j lower, then W8 both paths           +j: p[0]; W8: p[1] and p[0]  all
9      none        none                                   never                        all
=====  ==========  =====================================  ===========================  ===============

In general, +j after stage s applies when p[8 - s] is set, and W8 when
p[8 - s] and p[9 - s] are both set. W8 is the rotation by (1 + j)/sqrt(2).
Every sample that W8 concerns is on the lower path after the
commutator, so the W8 rotator sits on the lower path at the entry of stages 3,
6 and 9. The arithmetic of each sample is the same as in the table. A rotation
of a passing stage is never applied.

A smaller symbol uses the trailing stages, which form valid trailing groups of
the decomposition. At 256 points stages 2 and 3 form a radix-2 squared pair
(the W8 condition never holds, because p[7] is 0), and at 128 points stage 3
stands alone. The twiddle after stage 3 then becomes the one of the smaller
transform without any change of control, as section 4.3.5 shows.

4.3.3 Word Widths
~~~~~~~~~~~~~~~~~

The word widths along the pipeline are given below. I and Q each have the
width shown.

=========================================  ======  ==========================
Point                                      Width   Storage
=========================================  ======  ==========================
input pair                                 16      input register
stage 1 output, first commutator           16      one 128x64 macro
stage 2 output, second commutator          20      two 64x64 macros
stages 3 to 8 output, their commutators    20      flops without reset
stage 9 output                             20      register
output                                     16      output register
=========================================  ======  ==========================

The 16-bit samples of the first commutator are sign-extended to 20 bits at the
entry of stage 2.

4.3.4 Scaling and Rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every step of the datapath is listed below in the order that a sample meets
it. sat16 and sat20 limit a value to [-2^15, 2^15 - 1] and [-2^19, 2^19 - 1].
Shifts are arithmetic. Every step acts on I and Q alike, and every sum is
formed exactly before it is shifted or limited.

=======================  ==================================================================
Step                     Result
=======================  ==================================================================
stage 1, active          sat16((u + l + 1) >> 1) and sat16((u - l + 1) >> 1)
stage 1, passing         (u + 1) >> 1 and (l + 1) >> 1
stages 2 to 9, active    sat20(u + l) and sat20(u - l)
stages 2 to 9, passing   u and l unchanged
+j                       (I, Q) becomes (sat(-Q), I), sat16 after stage 1, else sat20
W8                       I' = sat20(((I - Q) x 11585 + 2^13) >> 14),
                         Q' = sat20(((I + Q) x 11585 + 2^13) >> 14)
twiddle (c, s)           I' = sat20((I x c - Q x s + 2^13) >> 14),
                         Q' = sat20((I x s + Q x c + 2^13) >> 14)
output                   sat16((v + 2) >> 2)
=======================  ==================================================================

The W8 constant is round(2^14 / sqrt(2)). The overall gain is N/8, one half in
stage 1 and one quarter at the output. Negation saturates, so +j turns
-2^19 into 2^19 - 1 (-2^15 into 2^15 - 1 after stage 1). A constant payload at
full gain (every X[k] = 3825 + 3825j at 512 points) therefore saturates
within stage 9 and gives x[0] = 32767 + 32767j, never a wrapped sign.

The rounding of a passing stage 1 adds one half to every odd input. At
sizes below 512 points this is a bias of the DC output only (x[0] of a
64-point symbol of constant 3825 is 30,608 instead of 30,600).

4.3.5 Twiddle Table
~~~~~~~~~~~~~~~~~~~

Both general rotations use one table of 512 entries with a scale of 2^14,

.. code-block:: text

   T[e] = round(2^14 cos(2 pi e / 512)) + j round(2^14 sin(2 pi e / 512))

as 16-bit signed values (T[0] = 16384 exactly). The table is held as its first
octant, 65 entries, and unfolded by symmetry, which gives the same values
because no entry is a rounding tie. The exponents are below, with p the
position at the stage input and b the path.

=====  ==========================================  ======
Stage  Exponent e                                  Stride
=====  ==========================================  ======
3      (p[7] + 2 p[6] + 4 b) x p[5:0]              1
6      8 x (p[4] + 2 p[3] + 4 b) x p[2:0]          8
=====  ==========================================  ======

The exponent is 0 when the stage passes, which leaves the sample exactly
unchanged. After stage 3 the bits of p above the symbol are 0, so a 256-point
symbol gets T[2 (p[6] + 2 b) p[5:0]], the twiddle of a 256-point radix-2
squared group, and a 128-point symbol gets T[4 b p[5:0]], that of a 128-point
radix-2 step. After stage 6 every size uses the 64-point group, with stride 8.
The largest exponent is 441 after stage 3 and 392 after stage 6.

4.3.6 Latency and Output Order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency is 273 advancing div2 cycles for every size, from the cycle in
which pair 0 of a symbol is presented to the cycle in which its output cycle 0
is on the outputs. It is made up as follows.

================================  ======
Part                              Cycles
================================  ======
input register                    1
stage registers                   16
commutators 128 down to 1         255
output register                   1
**total**                         273
================================  ======

The stage registers are one level in stages 1, 2, 4, 5, 7 and 8, two in stage
9 (W8 entry and butterfly) and four in stages 3 and 6 (W8 entry, butterfly,
product sum and rounding).

Output cycle w (0 to N/2 - 1) of a symbol carries x[t] on ``ifft_u`` and
x[t + N/2] on ``ifft_l``, where t is w bit-reversed over log2(N) - 1 bits. The
output cycles of a symbol are consecutive in advancing cycles.

4.3.7 Holds, Bubbles and Clock Gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit takes pair 0 of a group in the div2 cycle with ``div2_first`` = 1 and
pair 1 in the next. A symbol is open from its first group until its last. When
``map_valid`` is low while a symbol is open, the whole pipeline holds for both
div2 cycles. Between symbols an empty pair enters as a bubble and the pipeline
runs on.

A hold closes the unit's clock gate (``dmx_clock_gate``, test enable on
``scan_en``), which freezes every stage, delay line, macro and queue at once.
The gate also closes when no symbol is in flight, that is when no symbol is
open, ``map_valid`` is low and a drain counter has run out. The counter loads
275 with every valid group and counts down in advancing cycles. The
counter, the open flag and ``ifft_valid``, ``ifft_first`` and ``ifft_last``
run on the ungated clock, so these outputs are low in the cycle after a hold
while the data outputs keep their values. ``reset_div2`` opens the gate.

Each stage follows the position of the symbol at its input with a counter,
which its predecessor starts through a delayed start event. The tags (band,
size, slot) wait in a queue of ten entries, which is enough because a symbol
stays in it for 273 + N/2 cycles and symbols start at least 32 cycles apart.

4.3.8 Macros and Reset
~~~~~~~~~~~~~~~~~~~~~~

The delay lines of 128 and 64 samples use the macros listed below. Each is
written and read in every advancing cycle, with the read address one ahead
of the write address, so that the registered read data is exactly D cycles
old and no address is read and written at the same edge.

=======================  =====  ============================================
Macro                    Count  Contents
=======================  =====  ============================================
dmx_regfile_128x64       1      first commutator, lower input line in bits
                                63:32, upper output line in bits 31:0
dmx_regfile_64x64        2      second commutator, one line each in bits
                                39:0
=======================  =====  ============================================

``reset_div2`` clears the control only: the stage counters, control pipeline
valid bits, macro address counters, start-event queues, tag queue pointers,
the open flag, the drain counter and the valid outputs. Data registers and
delay lines have no reset. The flop delay lines store every second tap
inverted, which removes the inverter that the kit's flops would need between
taps.
