# Threshold mix over its bound

# Refuse the real build folder
# A build folder that is a link leads to the real databases, which this
# script would damage.
if {"link" in [list [file type $::env(BUILD_DIR)] [file type [file dirname $::env(BUILD_DIR)]]]} {
    error "plant-fault: $::env(BUILD_DIR) or its parent is a link to the real build, run this in a copy"
}

set database $::env(BUILD_DIR)/[expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]/$::env(DESIGN).odb

puts "plant-fault: reading $database"
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# Move every second logic cell to SLVT
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} slvt_name]} continue
    if {[incr count] % 2} continue
    set slvt [$db findMaster $slvt_name]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
        incr swapped
    }
}
puts "plant-fault: $swapped of $count LVT and RVT cells moved to SLVT"

write_db $database
