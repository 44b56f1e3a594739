# Parasitics as sign-off extracts them

source [file dirname [info script]]/settings.tcl

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_*.lef]
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts their resistance
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
