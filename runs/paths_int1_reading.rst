.. ============================================================================
.. paths_int1_reading.rst : reading of the routed paths of run int1
.. ============================================================================

Every group meets setup at SS and hold at FF on the layout of run int1,
built from commit ``4b7a18d``: the 1.2 RTL, balanced chains with lock-up
latches, spare cells, the SLVT core multiplexer and the pins of the 1.1
abstract. The figures below are taken from the tables of this record, whose
sessions read slightly higher slack than sign-off (58.5 against 57.3 ps of
setup, 9.3 against 7.8 ps of shift hold).

7.1 Functional Mode
-------------------

clk_core is again limited by its port budget. The worst path takes
``dac_level[3]`` through five buffers, most of them hold buffers, into the
budget loop's converter register and keeps 58.5 ps. clk_div2 is limited by
logic depth, 43 cells from the position pipe of IFFT stage 8 into the w8
rotator of stage 9, and keeps 82.1 ps, 13 ps more than in run full5. The
worst functional hold paths, 13.6 to 17.1 ps, are direct scan connections.
The new group of the lock-up latch into a scan input of another core clock
keeps 1,125 ps of setup and 472 ps of hold, because the latch passes the bit
half a period later.

7.2 Scan Shift Mode
-------------------

The worst shift hold is ``scan_in[7]`` into the first flop of chain 7, 9.3
ps, and the other scan inputs keep 16.6 to 20.0 ps. The flow's hold repair
times these ports against its own reference arrival, which differs from the
one of sign-off and of this record, so they keep the least margin. Links into
the lock-up latches keep 32.1 ps of hold and links out of them 4,971 ps, as
a latch that closes on the launching edge should. The worst shift setup is
the link from ``scan_lockup_7_0`` to the first hclk flop of chain 7, 4,362.7
ps, which is half the scan period less its wire.
