# ============================================================================
# marietta_dmx.toml : sign-off configuration of the 1.0625 GHz grade
# ============================================================================

include = ["signoff/marietta_dmx.limits.toml", "signoff/marietta_dmx.common.toml"]
design  = "design.json"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/marietta_dmx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marietta_dmx.shift.sdc"]

# ---------------------------------------------------------------- goals

# Release 1.4 power recovery, kept by release 1.5: the power plan's target
# on the sustained workload, and no growth of the cell area over release 1.3.
[[goal]]
figure = "power_mw"
max    = 88.0

[[goal]]
figure = "cell_area_um2"
max    = 10100

# Release 1.6 area plan: the outline sized for 64% at the first placement.
[[goal]]
figure = "die_area_um2"
max    = 39000
