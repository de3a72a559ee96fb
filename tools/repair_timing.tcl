# ============================================================================
# repair_timing.tcl : timing settings of the repair sessions
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which shortens early delays. The sign-off timer takes them one
# by one, so the repair sessions do too, or hold repair buffers ends that
# sign-off passes (up to 28 ps apart at FF on the 1.3 layout).
set_joint_inputs 0

# laypnr's hold repair also pads ends that meet the margin narrowly, which
# no check asks for. -hold_missed_only keeps it to the ends under the
# margin. On the build of commit 3d77885 the route stage added 1,346 hold
# buffers, 1,329 of them at ends that already met its 10 ps margin.
set hold_repair_options {-hold_missed_only}
