# Spare cells

source $::env(FLOW_DIR)/settings.tcl

# Refuse a build folder that is a link, which is a real build
if {"link" in [list [file type $build_dir] [file type [file dirname $build_dir]]]} {
    puts "spare_cells: FAIL, $build_dir or its parent is a link, so this would damage a real build"
    exit 1
}
set database $build_dir/[expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]/$design.odb
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# List the fill cells of each row from west to east
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Put each spare where fill alone stands, one row apart
# The fill under a spare is removed. Nothing is connected, as for a
# spare that no ECO has used, and the delay cell shows that a spare delay
# cell is no hold cell.
set spares {
    spare_nand NAND2xp5_ASAP7_75t_R
    spare_flop DFFHQNx1_ASAP7_75t_L
    spare_tie TIELOx1_ASAP7_75t_R
    spare_delay HB1xp67_ASAP7_75t_R
}
set row_keys [lsort -integer [dict keys $rows]]
set row_index [expr {[llength $row_keys] / 3}]
foreach {name cell} $spares {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        puts "spare_cells: FAIL, the kit has no $cell"
        exit 1
    }
    set placed 0
    while {!$placed && $row_index < [llength $row_keys]} {
        set y [lindex $row_keys $row_index]
        incr row_index 2
        set run {}
        set start 0
        set end 0
        foreach fill [lsort -integer -index 0 [dict get $rows $y]] {
            lassign $fill x0 x1 inst
            if {![llength $run] || $x0 != $end} {
                set run {}
                set start $x0
            }
            lappend run $inst
            set end $x1
            if {$end - $start >= [$master getWidth]} {
                set orient [[lindex $run 0] getOrient]
                foreach filler $run {
                    odb::dbInst_destroy $filler
                }
                set spare [odb::dbInst_create $block $master $name]
                $spare setOrient $orient
                $spare setLocation $start $y
                $spare setPlacementStatus PLACED
                puts [format "spare_cells: %s (%s) at %.3f %.3f um" $name $cell \
                    [expr {$start / double($dbu)}] [expr {$y / double($dbu)}]]
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        puts "spare_cells: FAIL, no room of fill for $name"
        exit 1
    }
}

write_db $database
puts "spare_cells: wrote $database"
