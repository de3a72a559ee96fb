The record reads the final layout of run cw1 at the 1.0625 GHz grade, in
OpenROAD, one corner and mode a session, on the SPEF that the finish stage
extracts as sign-off does. Its worst slacks equal those of the sign-off slack
run slk1062cw1 in every endpoint group. The converter inputs keep +147.8 ps
of setup at SS and the same hold as at 1.25 GHz, +5.6 ps at TT, the worst of
the grade. The clocks behind the divider keep at least +261.7 ps of setup.
