# Open macro supply pin

# Refuse the real build folder
# A build folder that is a link leads to the real databases, which this
# script would damage.
if {"link" in [list [file type $::env(BUILD_DIR)] [file type [file dirname $::env(BUILD_DIR)]]]} {
    error "plant-fault: $::env(BUILD_DIR) or its parent is a link to the real build, run this in a copy"
}

set database $::env(BUILD_DIR)/scan_stitch/$::env(DESIGN).odb
set name u_band0.u_align_delay.u_memory.u_macro

puts "plant-fault: reading $database"
read_db $database
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "plant-fault: no instance $name"
}

# Take the macro's power pin off VDD
set opened 0
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
        puts "plant-fault: [[$iterm getMTerm] getName] of $name taken off [[$iterm getNet] getName]"
        $iterm disconnect
        incr opened
    }
}
if {!$opened} {
    error "plant-fault: $name has no power pin"
}

write_db $database
