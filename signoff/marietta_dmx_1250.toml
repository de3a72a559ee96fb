# ============================================================================
# marietta_dmx_1250.toml : sign-off configuration of the 1.25 GHz grade
# ============================================================================

# The same build as marietta_dmx.toml, judged against the limits of the
# 1.25 GHz grade. The bench runs at the 0.8 ns core period of
# design_1250.json, and the functional constraints are those of the grade,
# written from the 1.0625 GHz ones by scripts/grade_files.py.

include = ["signoff/marietta_dmx_1250.limits.toml", "signoff/marietta_dmx.common.toml"]
design  = "design_1250.json"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/marietta_dmx_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marietta_dmx.shift.sdc"]

# ---------------------------------------------------------------- goals

# Release 1.5 headroom plan: the workload's power at 1.25 GHz, and no growth
# of the cell area over release 1.3.
[[goal]]
figure = "power_mw"
max    = 104.0

[[goal]]
figure = "cell_area_um2"
max    = 10100

# Release 1.6 area plan: the outline sized for 64% at the first placement.
[[goal]]
figure = "die_area_um2"
max    = 39000
