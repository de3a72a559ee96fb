.. ============================================================================
.. paths_b12_1250_reading.rst : reading of the routed paths of build b12 at 1.25 GHz
.. ============================================================================

Every group meets setup at SS and hold at FF at 1.25 GHz on the layout of
build b12, the layout of release 1.5 (final DEF ``d5fed525c8e4``). The
figures below are taken from the tables of this record.

clk_core is limited by the converter inputs, which leave 188 ps of the
800 ps period inside the block. Their capture registers hang on a branch
that arrives before the mean at both corners, and one hold buffer with the
port buffer makes their data path; they keep 0.4 ps of setup at SS and
15.3 ps of hold at FF. Sign-off, on its own extraction, read 1.2 ps of
setup there. The converter outputs keep 26.0 ps and the payload ports over
100 ps at SS.

clk_div2 is limited by the IFFT's W8 rotators of stage 6 (47.8 ps) and of
stage 3 and 9 (51.0 and 63.6 ps), the cones that missed by up to 204 ps on
the release 1.4 layout. Every crossing class meets its one-period window at
SS by at least 171 ps, the reset release from the core clock being the
closest, and every group meets hold at FF by at least 13.9 ps. Scan shift
meets setup by over 4 ns and hold by at least 13.9 ps at FF; the converter
inputs have no hold check in shift mode.
