# Dual-band DPD actuator sign-off, 1474.56 MHz grade
include = ["signoff/dpd_actuator.limits.toml", "signoff/dpd_actuator_common.toml"]
name = "dpd_actuator-1474"
design = "design_1474.json"

# Build folder of the grade
[vars]
build = "build/1474"

[files]
synth = "$build/synth/dpd_actuator.v"
def = "$build/final/dpd_actuator.def"
gds = "$build/final/dpd_actuator.gds"

# Abstract of release 1.3, which the chip holds at either grade
[frozen]
start = "build/release_1.3/source/build/metal_final/dpd_actuator.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip holds the release 1.3 abstract at both speed grades, and this layout is placed and clocked anew"

# Modes at the grade's dp_clk period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1474" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1474" }

# Committed views of the grade
[[rebuilt]]
committed = "views/1474/*.lef"
built = "build/1474/views/*.lef"

[[rebuilt]]
committed = "views/1474/*.lib"
built = "build/1474/views/*.lib"
