.. ============================================================================
.. paths_plan15_1250_reading.rst : reading of release 1.4 timed at 1.25 GHz
.. ============================================================================

This record times the final layout of release 1.4 (build gate5, final DEF
``d0060b5b5de5``), which was built and closed at 1.0625 GHz, with the
functional constraints of the 1.25 GHz grade. It is the basis of the
headroom plan of release 1.5 (Marietta-DMX Release 1.5 Headroom Plan).

Three groups miss setup at SS: the W8 rotators and twiddle multipliers of
IFFT stages 3, 6 and 9, the reads of the stage 2 line macros into the
stage 3 rotator, and the seven converter inputs. The IFFT cones are carry
chains that synthesis built for the 1.882 ns clk_div2 period, and the
converter inputs carry four hold buffers that the 188 ps left inside the
block at 1.25 GHz cannot pay for. Every crossing class meets its window,
and hold is unchanged from the 1.0625 GHz timing of the same layout.
