The record reads the final layout of run m3 with the constraints of the
1.0625 GHz grade, one corner and mode a session, on the SPEF that the finish
stage extracts as sign-off does. The converter inputs set the worst setup,
+149.1 ps at SS, and the worst hold, +7.4 ps at SS (``dac_strobe[0]``),
which the grade shares with 1.25 GHz since hold does not depend on the
period. Every session ended.
