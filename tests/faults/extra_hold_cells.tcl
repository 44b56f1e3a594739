# Extra hold cells

source $::env(FLOW_DIR)/settings.tcl

# Refuse a build folder that is a link, which is a real build
if {"link" in [list [file type $build_dir] [file type [file dirname $build_dir]]]} {
    puts "extra_hold_cells: FAIL, $build_dir or its parent is a link, so this would damage a real build"
    exit 1
}
set database $build_dir/[expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]/$design.odb
read_db $database
set block [ord::get_db_block]

# Put a delay cell ahead of the D pin of enough registers
# The cells are named as hold repair names its own, so the report counts
# them. They add 9% of the cell area, which takes the share over the 8%
# budget whatever the layout held before. The spare flops are dont_touch,
# which bars an edit of their pins, so they are passed over.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set delay_area [expr {[$delay_cell getWidth] * [$delay_cell getHeight] / double($dbu * $dbu)}]
set wanted [expr {int(ceil(0.09 * $cell_area / $delay_area))}]
set added 0
foreach inst [$block getInsts] {
    if {$added == $wanted} break
    set data_pin [$inst findITerm D]
    if {[[$inst getMaster] isBlock] || $data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} continue
    if {[$inst isDoNotTouch]} continue
    set net [$data_pin getNet]
    $data_pin disconnect
    set cell [odb::dbInst_create $block $delay_cell hold[expr {900000 + $added}]]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block extra_hold_net_$added]
    [$cell findITerm Y] connect $net
    $data_pin connect $net
    incr added
}
if {$added < $wanted} {
    puts "extra_hold_cells: FAIL, only $added registers have a D pin"
    exit 1
}
puts "extra_hold_cells: $added delay cells named as hold cells"

write_db $database
puts "extra_hold_cells: wrote $database"
