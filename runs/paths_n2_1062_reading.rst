The record reads the final layout of run n2 with the constraints of the
1.0625 GHz grade, one corner and mode a session, on the SPEF that the finish
stage extracts as sign-off does. The converter inputs set the worst setup,
+151.9 ps at SS (``dac_level[3]``), which equals that of the whole sign-off
run sig1062n2. The worst hold, +9.6 ps at FF on the write enable of a
mapper table macro, is that of the 1.25 GHz grade, since hold does not
depend on the period. Every session ended.
