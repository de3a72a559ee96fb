.. ============================================================================
.. paths_b12_1062_reading.rst : reading of the routed paths of build b12 at 1.0625 GHz
.. ============================================================================

Every group meets setup at SS and hold at FF at 1.0625 GHz on the layout of
build b12, the layout of release 1.5 (final DEF ``d5fed525c8e4``), which was
closed at 1.25 GHz. The figures below are taken from the tables of this
record.

Each core period is 141.2 ps longer than at 1.25 GHz, each clk_div2 period
282.4 ps and each clk_div4 period 564.7 ps, so every setup slack of the
1.25 GHz record grows by about that much. The converter inputs keep
141.5 ps at SS, the IFFT 309.8 ps. Hold is the same at both grades, since
the clocks and their uncertainties of 8 ps do not change; every group meets
it at FF by at least 13.9 ps.
