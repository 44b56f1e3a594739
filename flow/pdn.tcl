# Power grid

source [file dirname [info script]]/setup.tcl
read_db $build_dir/floorplan/$design.odb
read_sdc $::env(SDC_FILE)
set_layers

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M8 and M9 straps become the supply pins of the block.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Join M6 to the top grid through narrow M7 straps
# A via stack from M6 to M9 would leave M7 landings as wide as the M9
# strap, over the M7 width limit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8

# Cross the alignment macros' supply strips with denser M5 straps
define_pdn_grid -name align -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo 0
add_pdn_stripe -grid align -layer M5 -width [dict get $align_strap_m5 width] -spacing [dict get $align_strap_m5 spacing] \
    -pitch [dict get $align_strap_m5 pitch] -offset [dict get $align_strap_m5 offset]
add_pdn_connect -grid align -layers {M4 M5}
add_pdn_connect -grid align -layers {M5 M6}

# Cross the M4 supply strips of every other macro with M5 straps
# The core straps stop at the macro edge, inside the row halo, so that the
# last rail beside a macro still gets its vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] -spacing [dict get $macro_strap_m5 spacing] \
    -pitch [dict get $macro_strap_m5 pitch] -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check every supply net and macro pin
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
write_db $build_dir/pdn/$design.odb
