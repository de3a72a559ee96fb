The record reads the final layout of run n2 in OpenROAD, one corner and
mode a session, on the SPEF that the finish stage extracts as sign-off does.
Its worst setup and hold slacks, +10.8 ps at SS and +9.6 ps at FF, equal
those of the whole sign-off run sig1250n2. The converter inputs set the
setup (``dac_level[3]``, and the other four levels within 0.3 ps) and the
hold at SS and TT (``dac_strobe[0]``, +13.3 and +11.1 ps). The worst hold
at FF is the write enable of a mapper table macro from its clk_div4 access
register. The final clip's path from the configuration image to the lower
clip byte keeps 155.8 ps of setup at SS, and the worst clk_div2 path, in
the stage 6 twiddle multiplier, keeps 92.8 ps. Every session ended.
