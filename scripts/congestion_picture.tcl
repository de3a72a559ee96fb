# ============================================================================
# congestion_picture.tcl : routing congestion map of a placed DEF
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

# The route stage's layers and adjustments. This router's map stands in for
# that of the layout's own router, which draws none. Without the
# constraints it routes the clock nets among the signals.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion -verbose

save_image -width $::env(DMX_WIDTH) \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(DMX_PICTURE)
