# Port pin on the wrong edge

# Refuse the real build folder
# A build folder that is a link leads to the real databases, which this
# script would damage.
if {"link" in [list [file type $::env(BUILD_DIR)] [file type [file dirname $::env(BUILD_DIR)]]]} {
    error "plant-fault: $::env(BUILD_DIR) or its parent is a link to the real build, run this in a copy"
}

set database $::env(BUILD_DIR)/scan_stitch/$::env(DESIGN).odb
set name in_frame

puts "plant-fault: reading $database"
read_db $database
set block [ord::get_db_block]
set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
    error "plant-fault: no port $name"
}

# Mirror the pin from the west edge to the east edge at the same height
set die [$block getDieArea]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set status [$pin getPlacementStatus]
set x_min [expr {[$die xMax] - ([$box xMax] - [$die xMin])}]
set x_max [expr {[$die xMax] - ([$box xMin] - [$die xMin])}]
set y_min [$box yMin]
set y_max [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
$pin setPlacementStatus $status
puts "plant-fault: $name moved to x $x_min to $x_max on [$layer getName]"

write_db $database
