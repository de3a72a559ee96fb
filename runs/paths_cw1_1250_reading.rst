The record reads the final layout of run cw1 in OpenROAD, one corner and
mode a session, on the SPEF that the finish stage extracts as sign-off does.
Its worst slacks equal those of the sign-off slack run slk1250cw1 in every
one of its 256 endpoint groups (Release 1.7 Timing Correlation, section 5).
The converter inputs set the worst setup, +6.6 ps at SS, and the worst hold,
+5.6 ps at TT (``dac_level[0]``). Every other group keeps the slack of
release 1.6 within 0.6 ps. Every session ended, the one at SS included,
since the class start registers are searched through their outputs.
