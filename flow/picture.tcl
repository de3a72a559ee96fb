# ============================================================================
# picture.tcl : small layout picture from the final DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DMX_DEF)

# ============================================================================
# Picture
# ============================================================================

# Fill, the supply grid and the signal wires are hidden, so that the macro
# rows, the channels and the clock wires show at this size.
save_image -width 480 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(DMX_PICTURE)
