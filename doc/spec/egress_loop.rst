.. ============================================================================
.. egress_loop.rst : egress, final clip and budget loop
.. ============================================================================

4.6 Egress, Final Clip and Budget Loop
--------------------------------------

The egress takes each filter bank output block into the core domain and sends
it to the converter as four pairs of samples, through the final clip. The
budget loop sums the clip excess of each band and of the final clip over
every frame and moves each band threshold by one step per frame. The
converter's strobe and FIFO level are registered at the ports and reported
as status.

4.6.1 Egress and Final Clip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress loads the 112-bit bank output in the core cycle with ``core_phase``
= 0 (transfer 8 of section 2.2) and shifts it by one pair in each of the three
following core cycles. The pair at the bottom of the register passes the final
clip and is registered at the converter ports. The order is given below.

=====================================  ===============  ===============
Core cycle of the final clip           dac_sample0      dac_sample1
=====================================  ===============  ===============
core_phase = 1                         y[8p]            y[8p + 1]
core_phase = 2                         y[8p + 2]        y[8p + 3]
core_phase = 3                         y[8p + 4]        y[8p + 5]
core_phase = 0 of the next period      y[8p + 6]        y[8p + 7]
=====================================  ===============  ===============

The ports change at the core edge that ends the cycle of the final clip. For
each sample y and the final clip level c (``cfg_final_clip``, 0 to 8,191)

* clipped y = c if y > c, -c if y < -c, and y otherwise,
* converter sample = clipped y >>> 6 (8 bits, truncated toward minus infinity),
* final excess = max(\|y\| - c, 0), where \|-8192\| = 8192.

The limit c is registered from ``cfg_final_clip`` at every core edge, and a
copy changes the shadow only at a div4 edge. A new limit therefore acts one
core cycle after the copy, from the final clip with ``core_phase`` = 1, which
takes the first pair of a block. Every block, and so every pair, is clipped
with one limit, and the final excess of each sample is measured against the
limit that clipped it.

The converter registers are the last logic before the ports, so that nothing
but their clock-to-output time falls into the part of the core period that
the converter interface leaves inside the block, 329 ps at 1.0625 GHz and
188 ps at 1.25 GHz. ``dac_valid`` is high for the samples of the output
stream, that is for blocks whose band samples were taken with ``tx_active``
high, and the samples are zero while it is low. The first pair of a stream
appears at the ports 30 core cycles after the div4 edge that presents its
band samples.

4.6.2 Converter Strobe and Level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dac_strobe`` and ``dac_level`` are registered at every core edge. The strobe
codes are listed below. An event is one core cycle long, may fall in any core
phase and may combine with the other bit.

====  ================  ==========================================================
Bit   Event             Action
====  ================  ==========================================================
0     frame sync        restarts the frame count (section 4.6.3) and adds one to
                        the strobe count
1     watermark clear   loads both watermarks with the level registered with it
2     reserved          ignored
====  ================  ==========================================================

A frame sync sets a flag in the core domain, which holds until the div4 edge
that takes it (flag rule, transfer 10 of section 2.2). The flag is dropped
at that edge unless a new event arrives together with it. Frame syncs must be
at least one div4 period apart. If the frame sync bit is high on the
``dac_strobe`` port in core cycle φ of div4 cycle T, and so is registered at
the core edge that ends that cycle, the band sample at the clips in the div4
cycle shown below starts a new frame.

============  =========================
Phase φ       New frame starts in cycle
============  =========================
0 or 1        T + 1
2 or 3        T + 2
============  =========================

The level watermarks hold the lowest and highest ``dac_level`` registered
since reset or the last watermark clear. Reset sets the minimum to 31 and the
maximum to 0. The strobe count is an 8-bit saturating count of frame syncs.
Watermarks and strobe count reach the div4 side through snapshot registers
written in the core cycle with ``core_phase`` = 3 (phase rule, transfer 11). A
snapshot taken at div4 edge E covers the levels and strobes registered at
core edges up to E - 2.

4.6.3 Frames
~~~~~~~~~~~~

A frame is L consecutive band samples of the output stream, L =
``cfg_frame_length``, where values below 8 act as 8. The count starts with the
first sample taken with ``tx_active`` high and restarts at every frame sync.
A frame sync discards the unfinished frame, which then updates nothing and
is not counted, and the sample of section 4.6.2 becomes the first of a new
frame. A drop of ``tx_active`` also discards the unfinished frame. A new L
acts on the frame in progress, which ends with its L-th sample, or with its
next sample if it already holds L or more. Frames are counted in
``st_frame_count`` whether or not ``cfg_loop_enable`` is set.

The frame position is kept at the clip input. The first and the last sample
of every frame carry tags that travel with the sample through the clip, the
filter bank and the egress. Both sums of a frame therefore cover exactly the
same band samples p, once as band samples and once as the eight output
samples of block p.

4.6.4 Threshold Law
~~~~~~~~~~~~~~~~~~~

For every frame and every band b, the loop forms

* E_b, the sum of the band clip excess (I and Q) over the band samples of the
  frame,
* E_f, the sum of the final excess over the eight output samples of each
  block of the frame, summed two samples per core cycle,
* S_b = E_b + floor(E_f / 4).

Every sum, S_b included, saturates at 2^24 - 1. For every frame, each
threshold thr_b is updated as follows, with the step s
(``cfg_threshold_step``), the lowest threshold m (``cfg_threshold_min``) and
the margin of band b (``cfg_band_margin``). With the frame's last band sample
at the clips in div4 cycle t, the update takes the margin in force at div4
edge t + 11, which registers the comparisons, and the step and lowest
threshold in force at edge t + 12, which updates the threshold (section
4.6.5).

* If S_b > margin and floor(E_f / 4) > E_b,
  thr_b = max(thr_b - s, m).
* If S_b > margin and floor(E_f / 4) <= E_b, thr_b = min(thr_b + s, 32,767).
* Otherwise thr_b is unchanged.

The threshold is loaded from ``cfg_band_threshold`` in every div4 cycle in
which ``cfg_loop_enable`` is low, the band is not playing or ``tx_active`` is
low. This load takes effect from the next band sample and wins over an
update. Reset sets every threshold to 32,767.

The threshold falls only when the final clip dominates, because raising it
then would only add final clipping and the loop would settle at the top of
the range. Note that every state with S_b <= margin is a fixed point, so a
band that never clips settles where floor(E_f / 4) meets its margin. Starts
at the top and at the bottom of the range can therefore settle at different
thresholds for such a band.

4.6.5 Loop Timing
~~~~~~~~~~~~~~~~~

Let the last band sample of a frame be presented to the clips in div4 cycle
t. The events that follow are listed below.

====================  ===========================================================
Time                  Event
====================  ===========================================================
div4 edge t + 3       E_b of the frame held in the div4 domain
core cycle 4(t + 8)   final clip of the frame's last pair (y[8p + 6], y[8p + 7])
core edge 4(t+8) + 3  E_f held and its toggle changed in the core domain
div4 edge t + 9       E_f and the toggle taken by the div4 side (flag rule)
div4 edge t + 10      E_f completed and saturated
div4 edge t + 11      comparisons of the threshold law registered
div4 edge t + 12      thresholds and ``st_frame_count`` updated
====================  ===========================================================

The new threshold first applies to band sample index e + D, where e is the
index of the frame's last band sample and D = 12. It acts in the clips four
div4 cycles after the final clip of the frame's last sample, within the six
that are allowed. Because frames are at least eight samples long, the held
sums of one frame are read before the next frame replaces them.

The core side keeps E_f in carry-save form (a sum and a carry word), so that
each core cycle adds a pair through two full-adder levels without a carry
chain. A carry out of the top bit sets a sticky overflow. The div4 side adds
the two words and saturates, which gives the saturating sum exactly because
every term is positive.

4.6.6 Status
~~~~~~~~~~~~

The status outputs are listed below. Every counter saturates and clears only
on reset.

==================  =====  ======  ===============================================
Output              Width  Domain  Value
==================  =====  ======  ===============================================
st_threshold        60     div4    current threshold of band b at [15b+14 : 15b]
st_frame_count      16     div4    frames completed
st_level_min        5      core    minimum level snapshot, phase rule
st_level_max        5      core    maximum level snapshot, phase rule
st_strobe_count     8      core    frame sync count snapshot, phase rule
==================  =====  ======  ===============================================

4.6.7 Resets
~~~~~~~~~~~~

``reset_div4`` clears the thresholds, the frame position and tags, the band
excess sums, the event copies and the frame count. ``reset_core`` clears the
converter registers and ``dac_valid``, the egress tags, the final excess sum
and its toggle, the strobe register, the frame sync flag, the watermarks, the
strobe count and the snapshots. The sample pipelines, the held frame sums and
the level port register have no reset.

4.6.8 Verification
~~~~~~~~~~~~~~~~~~

The reference model (``dmx_model.bank`` and ``dmx_model.loop``) gives the
converter stream and the thresholds after every frame, bit for bit, for four
band streams, the configuration and the frame syncs. Its filter bank is
checked against the floating-point formula of section 4.5.2 and stays within
2.6 LSB of it for every accepted T.

The unit testbench drives the back end with Gaussian band samples (RMS 2,000
to 7,000 with rare full-scale values) and compares every converter sample,
the first-pair latency, every threshold update and its div4 edge (D = 12), the
frame count, the watermarks and the strobe count at every div4 edge. The
results of the runs are listed below. Every case ran in Verilator and in the
four-state simulator with the same result.

===========  =====  =====  =======  ======  ==============================================
Case         Taps   Loop   Frames   Syncs   Result
===========  =====  =====  =======  ======  ==============================================
open         4      off    6        6       pass, 2,464 pairs
loop_down    4, 3   on     44       8       pass, thresholds 32,767 falling to 21,547
loop_up      4, 6   on     34       8       pass, thresholds 256 to 5,000 rising to
                                            6,100 to 11,600
stop         4      on     122      8       pass, band 1 stops, band 3 never plays,
                                            final clip 2,560 (a multiple of 64)
saturate     4      on     2        8       pass, E_b and E_f saturate
===========  =====  =====  =======  ======  ==============================================

The loop_down, loop_up, stop and saturate cases also passed in Verilator
with three further seeds.
The syncs of every case fall in all four core phases, and the stop case also
checks that the clip clock of a band that never plays does not run. The
model checks show the loop leaving both ends of the threshold range and
settling within two steps over 312 frames.
