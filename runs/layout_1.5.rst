.. ============================================================================
.. layout_1.5.rst : layout runs of release 1.5
.. ============================================================================

==========================================
Marietta-DMX Release 1.5 Layout Runs
==========================================

1. Runs
=======

Every run below is a build from the release 1.4 RTL to the final layout,
synthesized and closed with the functional constraints of the 1.25 GHz
grade at eight threads, in a build folder of its own. Each was judged by
the path record of its final netlist and SPEF at 1.25 GHz (setup at SS,
hold at FF, sessions of their own) and by ``make clock-report``. Build b12
was then judged by the whole sign-off at both grades (runs/release_1.5.rst).
The table gives the figures that decided each next step. Converter inputs
are the seven ports ``dac_strobe[1:0]`` and ``dac_level[4:0]``; "shift" is
their hold in shift mode at FF.

=====  ====================================  ========  ========  ========  =========  ========
Run    Change                                IFFT      Converter Converter Crossing   Core
                                             setup     setup     hold      div4>div2  insertion
                                             SS ps     SS ps     FF ps     SS ps      SS ps
=====  ====================================  ========  ========  ========  =========  ========
plan15 release 1.4 layout at 1.25 GHz        -204.4    -88.6     +26.9     37.3       310.2
f3     synthesis at 1.25 GHz                 +41.9     +7.3      -11.9     45.8       323.4
f4     port clock branches                   n/a       +13.6     -13.2     45.7       335.3
f5     feed sizes, branch trim on global     +104.8    +0.3      +2.2      45.8       335.1
       routes, offsets +15/-10, hold aim
       4 ps at the converter inputs
b9     strong port pin buffers, offsets      n/a       n/a       n/a       44.3       335.3
       -25/-16, repair-stage trim
b10    IFFT gate at the root, route balance  +74.4     +0.2      -5.5      35.5       325.1
       by sizes only                                             (shift
                                                                 -14.4)
b11    offsets -35/-22, shift false path     n/a       +0.6      -9.1      36.4       326.7
       from the converter inputs                     (flow)    (flow)
b12    converter-input branch through four   met       met       met       35.7       325.3
       RVT buffers, offsets -5/-20                   (sign-off) (sign-off)
=====  ====================================  ========  ========  ========  =========  ========

2. Findings
===========

2.1 IFFT cones
--------------

The 152 failing IFFT endpoints of the release 1.4 layout all met once
synthesis had the 1.25 GHz constraints (run f3). Synthesis widens the carry
networks of the rotators and twiddle multipliers where the constraints leave
less time, and the layout repairs the rest. No RTL change was needed
(Marietta-DMX Release 1.5 Headroom Plan).

2.2 Clock tree depth
--------------------

In f3 the clock tree stage estimated the latest core register at 359.1 ps,
over the 350 ps budget, against 331.1 ps for release 1.4. The IFFT branch,
behind the clk_div2 gate and the IFFT's own gate, had taken one more buffer
level and leaves of 64 registers, and every tree is balanced to it. Leaves
of at most 48 registers gave 343.4 ps at the tree stage (f4 to f5) and
335 ps at the final layout. Placing the IFFT gate beside the divider gates
(b10) took the final figure to 325.1 ps. A run of the tree stage at two
threads instead of eight read 357.7 ps at the final layout, which is why
every run is made at eight.

2.3 Crossing into the symbol-buffer gates
-----------------------------------------

The crossing from the div4 read registers into the symbol-buffer macro
gates sat at 44 to 46 ps at SS in f3 to b9, over the 40 ps aim. A gate's
clock pin leads its macro pin by about 48 ps, so the branch's middle must
meet its target within about 10 ps, and the branches with long channel
wires came out up to 20 ps earlier after routing than the tree stage had
estimated. Feed sizes in the balance (f3 onward) brought the tree stage's
errors under 13 ps. A trim of the buffer sizes on global routes (f5) kept
45.8 ps, since it estimated each round on the routes of the round before.
The balance on global routes of b9 also moved feeds, which left their wires
behind, so that its next estimate was up to 63 ps off. By sizes alone, with
the changed nets routed again between rounds (b10), the final crossing came
to 35.5 ps.

2.4 Converter inputs
--------------------

The converter inputs leave 188 ps inside the block at 1.25 GHz. With the
capture registers at the mean clock arrival the setup slack at SS that
remains for hold delay and the hold need at FF are close to equal, so each
run traded one against the other: f3 met setup with -11.9 ps of hold, f5
met both by 0.3 and 2.2 ps in the record and missed both in the timing
order of sign-off. A branch made of tree buffers cannot be early at FF
without being far earlier at SS, since it scales like the tree or, with a
long channel wire, less: b9 to b11 aimed 25 to 35 ps early at SS and stayed
within a few picoseconds of the mean at FF. In shift mode the same inputs
were timed against the mean of every register, which the clk_div2 registers
pull 14 ps earlier at FF, so shift hold was 9 ps harder still (b10).

Build b12 passes the converter-input branch through four BUFx2 RVT buffers
behind a feed high in the tree. These scale from FF to SS by about 2.4 like
the hold buffers, so the branch arrives 5 ps before the mean at SS and
20 ps before it at FF. The shift constraints hold no path from these
inputs, which reach only data pins that scan_en deselects, proved on the
netlist by ``make shift-data-pins``. A variant that dropped only their hold
check in shift mode (build b13, a layout equal to b12) failed sign-off's
constrained check, which refuses a port timed for setup with its hold cut
(run sig1062 on b13). Sign-off timed b12 with no setup or
hold miss at SS, TT and FF in either mode.
