# Turned table macro

# Refuse the real build folder
# A build folder that is a link leads to the real databases, which this
# script would damage.
if {"link" in [list [file type $::env(BUILD_DIR)] [file type [file dirname $::env(BUILD_DIR)]]]} {
    error "plant-fault: $::env(BUILD_DIR) or its parent is a link to the real build, run this in a copy"
}

set database $::env(BUILD_DIR)/scan_stitch/$::env(DESIGN).odb
set name {u_band0.g_kernel\[1\].u_gain_table.u_memory.u_macro}

puts "plant-fault: reading $database"
read_db $database
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "plant-fault: no instance $name"
}

# Turn the macro to R0 in its own place, so that its pins face west
# A fixed instance can't be turned, so it is released and fixed again.
set x_min [[$inst getBBox] xMin]
set y_min [[$inst getBBox] yMin]
set was [$inst getOrient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getOrigin] x y
$inst setOrigin [expr {$x + $x_min - [[$inst getBBox] xMin]}] [expr {$y + $y_min - [[$inst getBBox] yMin]}]
$inst setPlacementStatus $status
puts "plant-fault: $name turned from $was to [$inst getOrient]"

write_db $database
