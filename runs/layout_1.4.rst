.. ============================================================================
.. layout_1.4.rst : layouts of release 1.4 and what each decided
.. ============================================================================

=====================================
Marietta-DMX Release 1.4 Layouts
=====================================

1. Builds
=========

Release 1.4 puts a clock gate in front of 20 macro clock pins and fixes the
hold buffers at their causes (Marietta-DMX Release 1.4 Power Plan, Hold
Buffers by Cause). Five layouts were built from the RTL of commit
``c8c2c04`` or later, which is the 1.4 RTL throughout, on 8 threads in
worktree builds. Each decided one step of the flow, as below. The crossing
figures are the worst of the six crossings from ``make clock-report`` on
the final layout (``crossing_limit.py`` holds 40 ps there), the hold buffers
those of ``make hold-classes``.

=====  ==========================================  ============  ============  ======
Build  Change against the build before             Div4 to div2  Hold buffers  Area
                                                   SS / FF (ps)                um2
=====  ==========================================  ============  ============  ======
gate1  macro gates as in the RTL (ICGx2), macro     124.9 / 67.1  -             -
       pins aimed at all partners                  (estimate)
gate2  ICGx8DC, middle of gate and macro aimed      48.0 / 29.6   -             -
gate3  symbol-buffer groups aimed at their div4     37.1 / 19.2   4,079         10,106
       readers
gate4  hold repair fixed at its causes, branch      37.2 / 18.6   2,466         -
       sizes for macro pins, gate distance bound
gate5  delay chain on the host test clock input     37.3 / 18.2   1,303         see sig5
=====  ==========================================  ============  ============  ======

2. Records
==========

2.1 gate1: the gate's delay
---------------------------

The clock tree stage stopped at its crossing bound of 45 ps with 124.9 ps
at SS and 67.1 ps at FF from the div4 readers of a symbol buffer to its
macro gate's enable. The RTL's ICGx2 took 105 ps into the 25 fF macro pin
at SS with a 149 ps slew, so a gate's clock pin led its macro pin by more
than the target however the branch was aimed. The macro gates are now sized
to ICGx8DC in the layout (45 ps and 42 ps at SS), and a gated group aims
the middle of its gates' and its macros' arrivals at the partners.

2.2 gate2 and gate3: the partners of a crossing
-----------------------------------------------

gate2 met the bound of the clock tree stage on estimated wires (43.6 ps)
and missed the project's 40 ps on the final layout with 48.0 ps, where the
macro pins of band 1 arrived 48 ps after the div4 register
``read_address_q``. Each symbol-buffer group aimed at the middle of its 154
partners, and the 143 of them on clk_div2 (the IFFT writers and the
prefetch registers) arrive later than the 11 div4 readers, which alone form
crossings with the macros and gates. gate3 aims such groups at the partners
of another clock only, and its worst crossing fell to 37.1 ps at SS.

The whole sign-off of gate3 (run g3, no GDS built, so drc and lvs did not
run) read 86.1 mW on the workload, the first figure of the gated layout,
and failed the cell area goal with 10,106 um2 against 10,100. Its 4,079
hold buffers took that area.

2.3 gate4: hold buffers and macro pin slew
------------------------------------------

gate4 took the hold repair settings of Hold Buffers by Cause (repair only
at ends under the margin, inputs timed one by one, constraints read again
on estimated wires, chains reordered by tree leaf, margins 16 and 14 ps),
and the hold buffers fell from 4,079 to 2,466. The clock report now also
reads every macro clock pin. A BUFx6f that the balance had picked for two
IFFT line pins gave them 166.7 ps at SS. Branches that drive macro pins
keep BUFx24 or BUFx16f since then (77.3 ps), and the clock tree stage
stops when a gate lies more than 10 um from its macro pin (6.5 um worst).

2.4 gate5: the host tree in test mode
-------------------------------------

Of gate4's hold buffers, 1,190 were on paths from the host registers into
the core port in shift mode, which the capture cycle also uses. In test
mode ``scan_clk`` reaches the host registers through the host multiplexer
alone and the core port through the core multiplexer, a divider gate and a
deeper tree, 95 ps later at SS. Six BUFx12f on the test input of the host
multiplexer bring the host registers from 302.6 to 403.0 ps against the core
port's 398.0 ps, and leave the functional ``hclk`` path unchanged. Those
hold buffers fell to 15 and all of them to 1,303 (release 1.3: 4,588).

Every own check passed on gate5: the clock report at SS and FF (insertion
delay, skew, crossings, clock slew 38.1 ps at registers and 41.8 ps at the
gated macro pins), SLVT 3.7%, utilization 53.2%, scan shift through every
chain (2,050 bits), reset from X of both netlists, and the workload from X
on both netlists. A first gate5 build named its delay nets as its buffers,
and the simulator's trailing warning failed the workload from X although
the bench passed. The nets have names of their own since.
