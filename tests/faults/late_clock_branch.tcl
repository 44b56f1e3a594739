# Late clock branch

source $::env(FLOW_DIR)/settings.tcl

# Refuse a build folder that is a link, which is a real build
if {"link" in [list [file type $build_dir] [file type [file dirname $build_dir]]]} {
    puts "late_clock_branch: FAIL, $build_dir or its parent is a link, so this would damage a real build"
    exit 1
}
set database $build_dir/[expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]/$design.odb
read_db $database
set block [ord::get_db_block]

# Find a dp_clk register of band 0 outside the schedule
set flop ""
foreach inst [$block getInsts] {
    if {[string match {u_band0.input_sample*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    puts "late_clock_branch: FAIL, no input sample register of band 0"
    exit 1
}

# Put four delay cells between the register and its clock net
# Each takes about 60 ps at SS, so the register ends far past the skew
# limit.
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach index {1 2 3 4} {
    set cell [odb::dbInst_create $block $delay_cell late_clock_branch_$index]
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_branch_net_$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "late_clock_branch: four delay cells ahead of [$flop getName]/CLK"

write_db $database
puts "late_clock_branch: wrote $database"
