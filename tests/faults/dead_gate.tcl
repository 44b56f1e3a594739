# Gate without a load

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

# Hang an inverter with an open output on the first flop's data net
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
        break
    }
}
set gate [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] planted_dead_gate]
[$gate findITerm A] connect $net
[$gate findITerm Y] connect [odb::dbNet_create $block planted_dead_net]
$gate setLocation {*}[[[lindex [$net getITerms] 0] getInst] getLocation]
$gate setPlacementStatus PLACED
puts "plant-fault: planted_dead_gate reads [$net getName] and drives nothing"

write_db $database
