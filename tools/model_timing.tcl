# ============================================================================
# model_timing.tcl : timing settings of the model writer's session
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which shortens early delays. The sign-off timer takes them one
# by one, and so must the models, or their hold arcs come out tighter than
# the netlist's (13.5 ps at ahb_haddr[10] at SS).
set_joint_inputs 0
