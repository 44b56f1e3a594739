# Static drop map

source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set out_dir $build_dir/ir_map
file mkdir $out_dir
puts "ir_map: reading the $stage database"
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the sheet and cut resistances
# The platform gives resistance in kilohms a micron at minimum width, so
# each layer's sheet resistance is that times the minimum width. M8 and M9
# have no figure and take M7's.
set rc_file [open $platform_dir/setRC.tcl]
set dbu [$tech getDbUnitsPerMicron]
while {[gets $rc_file line] >= 0} {
    if {![regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind layer resistance]} continue
    set tech_layer [$tech findLayer $layer]
    if {$kind eq "layer"} {
        set sheet [expr {1e3 * $resistance * [$tech_layer getWidth] / double($dbu)}]
    } else {
        set sheet [expr {1e3 * $resistance}]
    }
    $tech_layer setResistance $sheet
    puts [format "ir_map: %s %.3f ohm" $layer $sheet]
}
close $rc_file
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# Take each instance's power from the workload's power report
# The report gives watts a row, and the macros' stated power comes on
# top, as sign-off adds it. IR_MACRO_SCALE scales the stated power, for an
# estimate at another clock than the one it was stated at.
set macro_scale [expr {[info exists ::env(IR_MACRO_SCALE)] ? $::env(IR_MACRO_SCALE) : 1.0}]
puts [format "ir_map: stated macro power scaled by %.4f" $macro_scale]
if {![info exists ::env(IR_POWER)] || ![file exists $::env(IR_POWER)]} {
    error "ir_map: IR_POWER must name the workload's power report of each instance"
}
set report [open $::env(IR_POWER)]
set header [split [gets $report] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    error "ir_map: no instance or total_w column in [join $header {, }]"
}
set total 0.0
set count 0
while {[gets $report line] >= 0} {
    set fields [split $line \t]
    set inst [$block findInst [lindex $fields $name_column]]
    if {$inst eq "NULL"} {
        error "ir_map: [lindex $fields $name_column] is not in the database"
    }
    set power [lindex $fields $power_column]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set power [expr {$power + 1e-3 * $macro_scale * [dict get $macro_power $master]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr count
}
close $report
puts [format "ir_map: %d instances, %.2f mW" $count [expr {1e3 * $total}]]

# Feed each rail over its M9 pins
# The block's pins on lower layers become plain wires, so that only the
# top straps are sources, as at the chip's grid.
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set sources {}
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            set wire [odb::dbSWire_create $supply ROUTED]
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $pin
        }
    }
    if {![llength $sources]} {
        error "ir_map: $net has no pin on M9"
    }
    set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
    foreach box $sources {
        odb::dbBox_create $pin [$tech findLayer M9] {*}$box
    }
    $pin setPlacementStatus FIRM
    puts "ir_map: $net fed over [llength $sources] M9 straps"
}

# Solve each rail and list the worst instance and every macro
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    analyze_power_grid -net $net -voltage_file $out_dir/$net.csv
}
