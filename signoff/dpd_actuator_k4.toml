# Four-kernel derivative sign-off, 1228.8 MHz
include = ["signoff/dpd_actuator_k4.limits.toml", "signoff/dpd_actuator_common.toml"]
design = "design_k4.json"

# Build folder, set to another with -D build=PATH for a trial layout
[vars]
build = "build/k4"

[files]
synth = "$build/synth/dpd_actuator_k4.v"
def = "$build/final/dpd_actuator_k4.def"
gds = "$build/final/dpd_actuator_k4.gds"

# Modes at the 1228.8 MHz period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "k4" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "k4" }

# Committed views
[[rebuilt]]
committed = "views/k4/*.lef"
built = "build/k4/views/*.lef"

[[rebuilt]]
committed = "views/k4/*.lib"
built = "build/k4/views/*.lib"

