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

# Outline fixed at the first synthesis: die 185.76 x 92.88 um, 2:1, from
# 52% starting utilization (40,227 cells, 5,798.1 um2 of cells, 107.8 um2
# of taps and 2,451.5 um2 of macros in a 181.44 x 88.56 um core, 52.01%)
[[goal]]
figure = "die_area_um2"
min = 17253.0
max = 17253.5
