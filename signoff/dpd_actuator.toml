# Dual-band DPD actuator sign-off, 1228.8 MHz grade
include = ["signoff/dpd_actuator.limits.toml", "signoff/dpd_actuator_common.toml"]
design = "design.json"

# Build folder, set to another with -D build=PATH for a trial layout
[vars]
build = "build/1228"

[files]
synth = "$build/synth/dpd_actuator.v"
def = "$build/final/dpd_actuator.def"
gds = "$build/final/dpd_actuator.gds"

# Abstract of release 1.3, which the chip holds
# The placement and the clock trees are built anew, so only the ports,
# their pins and order, and the outline must stay as released.
[frozen]
start = "build/release_1.3/source/build/metal_final/dpd_actuator.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip holds the release 1.3 abstract, and this layout is placed and clocked anew"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1228" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1228" }

# Committed views
[[rebuilt]]
committed = "views/1228/*.lef"
built = "build/1228/views/*.lef"

[[rebuilt]]
committed = "views/1228/*.lib"
built = "build/1228/views/*.lib"

# Own checks on planted faults
[[fault]]
name = "turned_table_macro"
build = "make plant-fault FAULT_SCRIPT=tests/faults/turn_table_macro.tcl"
command = "make check-plan"
says = "is R0, not MY with its pins east"
needs = ["build/1228/synth/dpd_actuator.v", "build/1228/*/dpd_actuator.odb"]

[[fault]]
name = "frame_pin_on_east_edge"
build = "make plant-fault FAULT_SCRIPT=tests/faults/move_port_pin.tcl"
command = "make check-plan"
says = "in_frame is on the right edge"
needs = ["build/1228/synth/dpd_actuator.v", "build/1228/*/dpd_actuator.odb"]

[[fault]]
name = "open_macro_supply"
build = "make plant-fault FAULT_SCRIPT=tests/faults/open_supply_pin.tcl"
command = "make check-layout"
says = "supply pins are not on VDD or VSS"
needs = ["build/1228/synth/dpd_actuator.v", "build/1228/*/dpd_actuator.odb"]

[[fault]]
name = "cut_scan_chain"
build = "tclsh tests/faults/cut_scan_chain.tcl build/1228/final/dpd_actuator.v"
command = "make scan-sim"
says = "1 of 16 chains failed"
needs = ["build/1228/synth/dpd_actuator.v", "build/1228/*/dpd_actuator.odb", "build/1228/*/dpd_actuator.v"]

[[fault]]
name = "csr_ack_without_reset"
patch = "tests/faults/csr_ack_reset.patch"
command = "make reset-sim"
says = "csr_ack is unknown"

[[fault]]
name = "slvt_share_over_bound"
build = "make plant-fault FAULT_SCRIPT=tests/faults/slvt_mix.tcl"
command = "make figures"
says = "FAIL (at most 28"
needs = ["build/1228/synth/dpd_actuator.v", "build/1228/*/dpd_actuator.odb"]

# Reports of the schedule, the trees and the hold buffers
# Each report times the final database on the parasitics file that the
# final stage wrote beside it.
# One macro clock pin intended 20 ps later than built: its error, about
# -1 ps in the release layout, becomes about -21 ps against the 15 ps
# tolerance
[[fault]]
name = "schedule_pin_off_20ps"
build = "cp tests/cases/schedule_pin_off_20ps.csv flow/schedule_1228.csv"
command = "make schedule-report THREADS=1"
says = "1 of 58 pins miss the 15 ps tolerance"
needs = ["build/1228/final/dpd_actuator.odb", "build/1228/final/extract.spef"]

[[fault]]
name = "late_clock_branch"
build = "make plant-fault FAULT_SCRIPT=tests/faults/late_clock_branch.tcl THREADS=1"
command = "make clock-report THREADS=1"
says = "dp_clk skew"
needs = ["build/1228/final/dpd_actuator.odb", "build/1228/final/extract.spef"]

[[fault]]
name = "hold_cells_over_budget"
build = "make plant-fault FAULT_SCRIPT=tests/faults/extra_hold_cells.tcl THREADS=1"
command = "make hold-report THREADS=1"
says = "over the 8% budget"
needs = ["build/1228/final/dpd_actuator.odb", "build/1228/final/extract.spef"]

[[fault]]
name = "view_pin_on_wrong_layer"
build = "tclsh tests/faults/move_view_pin.tcl build/1228/views/dpd_actuator.lef"
command = "make check-views"
says = "pin in_frame is on M5, not M4"
needs = ["build/1228/views/*"]

# Cells without a load, and hold at the input ports against their basis
[[fault]]
name = "gate_without_load"
build = "make plant-fault FAULT_SCRIPT=tests/faults/dead_gate.tcl"
command = "make unloaded-cells"
says = "planted_dead_gate"
needs = ["build/1228/final/dpd_actuator.odb"]

[[fault]]
name = "capture_bus_hold_short"
patch = "tests/faults/input_hold.patch"
command = "make port-hold"
says = "under the 16 ps basis in shift mode"
needs = ["build/1228/final/dpd_actuator.odb", "build/1228/final/extract.spef"]
