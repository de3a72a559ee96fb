.. ============================================================================
.. clip_bank.rst : band clips and synthesis filter bank
.. ============================================================================

4.5 Band Clips and Synthesis Filter Bank
----------------------------------------

Each band's samples pass a clip that limits I and Q to the band's current
threshold. The four clipped bands then enter one polyphase synthesis filter
bank, which places band k on a channel of one real signal centred at
(k + 1/2) times the channel spacing, and delivers eight 14-bit samples per
div4 cycle. The channel spacing is the div4 clock frequency, and the signal
carries two samples per core cycle (section 1). Both units run on ``clk_div4`` and are part of ``dmx_back_end``, whose
ports are listed below.

============================  =====  ======  ==========================================
Port                          Width  Dir     Function
============================  =====  ======  ==========================================
clk_core, clk_div4            1      in      core and div4 clocks
reset_core, reset_div4        1      in      synchronous resets of the two domains
core_phase                    2      in      position of the core cycle in the div4 period
scan_en                       1      in      test enable of the clip clock gates
band_sample                   128    in      {I, Q} of band b at [32b+31 : 32b]
band_playing                  4      in      band b is playing
tx_active                     1      in      output stream running
cfg_band_threshold            60     in      threshold of band b at [15b+14 : 15b]
cfg_band_margin               96     in      margin of band b at [24b+23 : 24b]
cfg_frame_length              16     in      frame length in div4 cycles
cfg_final_clip                13     in      final clip level
cfg_threshold_step            8      in      threshold step of the loop
cfg_threshold_min             15     in      lowest threshold of the loop
cfg_loop_enable               1      in      loop enable
dac_sample0, dac_sample1      8      out     converter samples, earlier on sample 0
dac_valid                     1      out     converter samples belong to the stream
dac_strobe                    3      in      converter strobe, section 4.6.2
dac_level                     5      in      converter FIFO level
st_threshold                  60     out     current thresholds
st_frame_count                16     out     frames completed
st_level_min, st_level_max    5      out     level watermarks
st_strobe_count               8      out     frame sync strobes received
============================  =====  ======  ==========================================

The parameter ``FILTER_TAPS`` (accepted 3 to 6) sets the number of taps per
branch. It changes the filter and the cell count, never the rate or the
latency. The block uses 3, the value that brings the whole design nearest to
its planned 50,000 cells (section 4.5.6).

4.5.1 Band Clip
~~~~~~~~~~~~~~~

Every div4 cycle the clip of band b takes ``band_sample`` and the band's
current threshold thr (15 bits, 0 to 32,767, section 4.6.4) and computes for
each component x (I and Q separately)

* clipped x = thr if x > thr, -thr if x < -thr, and x otherwise,
* excess of x = max(\|x\| - thr, 0), where \|-32768\| = 32768.

The clipped pair is registered for the filter bank. The excess of I and of Q
is registered beside it and summed by the budget loop, so that the excess of
a band sample is the sum of both.

The output register is clocked through its own ``dmx_clock_gate`` (test enable
on ``scan_en``). The gate is open while ``band_playing`` is high and, after
the band stops, until both the band's input and the output register are zero.
A stopped band therefore presents zero to the filter bank and no stale sample
stays in its channel.

4.5.2 Branch Inputs
~~~~~~~~~~~~~~~~~~~

The bank implements

   y[n] = Re( sum_k exp(j pi (2k+1) n / 8) sum_m x_k[m] h[n - 8m] ) / 4

for the four clipped bands x_k. With n = 8p + r and h[8l + r] = e_r[l], the
factor exp(j pi (2k+1) p) = (-1)^p leaves the sum over k, so that

   y[8p + r] = (-1)^p sum_l e_r[l] v_r[p - l] / 4,
   v_r[m] = Re( w^r Y_m[r] ),   Y_m[r] = sum_k x_k[m] W^(kr),

with w = exp(j pi / 8) and W = exp(j pi / 4). Y_m is an eight-point DFT of four
inputs, computed as two four-point DFTs, the second on the inputs x_k W^k. The
rotations use the constants below, all scaled by 2^12 and followed by an
arithmetic shift right by 12 (floor).

==========  ==============  ======
Constant    Value           Code
==========  ==============  ======
C4          cos(pi/4)       2896
C8          cos(pi/8)       3784
S8          sin(pi/8)       1567
==========  ==============  ======

For one div4 cycle, with x_k = (i_k, q_k) and R(c, a) = floor(c a / 2^12), the
branch inputs are computed exactly as follows.

* v0 = i0 + i1 + i2 + i3
* v4 = -q0 + q1 - q2 + q3
* v2 = R(C4, i0 - q0 - i1 - q1 - i2 + q2 + i3 + q3)
* v6 = R(C4, -(i0 + q0 - i1 + q1 - i2 - q2 + i3 - q3))
* (a0, b0) = (i0, q0), (a1, b1) = (R(C4, i1 - q1), R(C4, i1 + q1)),
  (a2, b2) = (-q2, i2), (a3, b3) = (R(C4, -(i3 + q3)), R(C4, i3 - q3))
* v1 = floor((C8 (a0 + a1 + a2 + a3) - S8 (b0 + b1 + b2 + b3)) / 2^12)
* v3 = floor((S8 (a0 - b1 - a2 + b3) - C8 (b0 + a1 - b2 - a3)) / 2^12)
* v5 = floor((-S8 (a0 - a1 + a2 - a3) - C8 (b0 - b1 + b2 - b3)) / 2^12)
* v7 = floor((-C8 (a0 + b1 - a2 - b3) - S8 (b0 - a1 - b2 + a3)) / 2^12)

Every v_r fits 19 bits, because \|v_r\| <= 4 x 32,767 x 2^(1/2) < 2^18.

4.5.3 Branch Filters
~~~~~~~~~~~~~~~~~~~~

The prototype lowpass has L = 8T taps (T = ``FILTER_TAPS``) and its cutoff at
fs/16. It is a Kaiser-windowed sinc scaled to a DC gain of 8 x 2^9 and
rounded to integers:

   g[n] = kaiser(L, 4.0)[n] x sinc((n - (L - 1)/2) / 8),
   h[n] = round(2^9 x 8 x g[n] / sum g),   n = 0 .. L - 1.

The taps are generated by the reference model and written into the RTL
package ``dmx_bank_coefficients`` by its generator script. The branch taps
e_r[l] = h[8l + r] for the three taps per branch of the block are listed
below.

======  ======  ======  ======
Branch  l = 0   l = 1   l = 2
======  ======  ======  ======
0       -10     309     216
1       -16     398     130
2       -18     468     61
3       -10     506     15
4       15      506     -10
5       61      468     -18
6       130     398     -16
7       216     309     -10
======  ======  ======  ======

Branch r keeps its last T inputs and forms the sum s_r[p] = sum_l e_r[l]
v_r[p - l] in 32 bits. The sum cannot overflow, since 2^18 times the largest
sum of \|e_r[l]\| stays below 2^31 for every accepted T. The block index p
counts the band samples of the output stream and restarts from 0 at the first
cycle of each period of ``tx_active`` high. For odd p the sum is replaced by
its ones' complement (-s - 1), which saves a carry chain and is part of the
definition. The output is

   y[8p + r] = saturate( s'_r[p] >>> 11 ) to -8192 .. 8191.

The shift by 11 removes the 2^9 tap scale and the factor 1/4. A band at
per-component RMS a therefore produces a channel of real RMS about 0.9 a / 4,
and four bands at 4,000 give 1,800 RMS, 13 dB below full scale. Four bands at
2,000 give 900 RMS. At 7,000 the RMS is 3,130 and about 1% of the samples
saturate, which the final clip limits further.

4.5.4 Channel Responses
~~~~~~~~~~~~~~~~~~~~~~~

The figures below are computed from the quantized prototype by the
reference model. Frequencies are relative to the channel centre, and the
channel spacing is fs/8. The ripple is taken over the inner three quarters of
the channel, the adjacent figure over offsets from 3 fs/32 to 3 fs/16, and
each image figure over one channel width around the offset given.

==========  =======  ========  ========  ========  ========  ========  ========
Taps        Ripple   fs/16     Adjacent  fs/8      2 fs/8    3 fs/8    4 fs/8
==========  =======  ========  ========  ========  ========  ========  ========
3           3.0 dB   -6.0 dB   -17.9 dB  -54.0 dB  -51.7 dB  -53.8 dB  -55.9 dB
4           2.2 dB   -6.1 dB   -25.1 dB  -53.2 dB  -56.7 dB  -64.4 dB  -63.3 dB
5           1.7 dB   -5.9 dB   -37.4 dB  -50.2 dB  -50.1 dB  -56.4 dB  -57.4 dB
6           1.1 dB   -6.0 dB   -44.6 dB  -63.9 dB  -63.1 dB  -62.9 dB  -67.0 dB
==========  =======  ========  ========  ========  ========  ========  ========

The channels are as wide as their spacing, so the response at the channel
edge is -6 dB for every T, and the adjacent figure is set by the transition
band. Note that the passband ripple of 3.0 dB at three taps applies to the
outer subcarriers of each band.

4.5.5 Pipeline
~~~~~~~~~~~~~~

A band sample presented on ``band_sample`` in div4 cycle t passes the stages
below. Every stage is one div4 cycle.

=====  ===========================================================
Cycle  Register
=====  ===========================================================
t+1    clipped sample and excess of I and Q
t+2    four-point sums and the inputs of the pi/4 rotations
t+3    pi/4 rotations (v0, v2, v4, v6, a_k, b_k)
t+4    odd-index sums
t+5    branch inputs v_r after the pi/8 rotations
t+6    branch sums s_r
t+7    filter bank output y[8p + r], r = 0 .. 7, with its tags
=====  ===========================================================

The frame tags of section 4.6.3 and ``tx_active`` travel with the sample
through every stage. They are the only bank registers with a reset.

4.5.6 Size
~~~~~~~~~~

The cell counts below come from synthesis of ``dmx_back_end`` at the SS
corner with the hierarchy kept. They are estimates without a layout.

=====  =======  =============  ===============  ==========  ==========
Taps   Clips    Branch inputs  Branch filters   Bank total  Back end
=====  =======  =============  ===============  ==========  ==========
3      1,796    3,672          2,721            6,447       12,096
4      1,828    3,670          3,518            7,242       12,913
5      1,827    3,675          4,090            7,819       13,505
6      1,825    3,675          4,697            8,426       14,107
=====  =======  =============  ===============  ==========  ==========

Each tap per branch adds about 600 to 800 cells over the eight branches.
The whole design counted 53,405 cells at four taps in its first synthesis,
so three taps (about 52,600) come nearest to the planned 50,000.
At the nominal periods of the 1.0625 GHz grade every internal path meets
timing in synthesis. With the periods cut to 75%, the branch sums and the
loop decision of section 4.6.5 miss by up to 71 ps, so these div4 stages
keep about 22% margin rather than 25%.
