# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(BUILD_DIR)/detail_place/$::env(DESIGN).def"}]
set image [file rootname $def_file].png

# Read the views and the placed design
puts "picture: reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# Leave the power grid out of the picture
# Display controls need the GUI, so the grid wires are dropped from this
# session instead.
foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    foreach wire [$supply getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
        odb::dbBPin_destroy $pin
    }
}

# Draw at about six pixels a micron
set die [[ord::get_db_block] getDieArea]
set width [expr {round(6.0 * [$die dx] / [[ord::get_db_block] getDefUnits])}]
save_image -width $width $image
puts "picture: wrote $image"
