The record reads the final layout of run m3 in OpenROAD, one corner and
mode a session, on the SPEF that the finish stage extracts as sign-off does.
Its worst setup and hold slacks, +8.0 ps at SS and +7.4 ps at SS, equal
those of the whole sign-off run sig1250m3. The converter inputs set both
(``dac_strobe[1]`` in setup, ``dac_strobe[0]`` in hold at SS, TT and FF).
The final clip's new path from the configuration image to the lower clip
byte (``cfg_final_clip`` to ``low_byte``) keeps 170.7 ps of setup at SS,
and the worst clk_div2 path, an IFFT line read into the stage 3 rotator,
keeps 57.4 ps. Every session ended.
