# Spare cell report

set report spare_report
set corners {slow fast}
source [file dirname [info script]]/report_setup.tcl
set dbu [$block getDefUnits]

# Group the spares by cluster
set clusters {}
set spare_area 0.0
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
        dict lappend clusters $cluster $inst
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isSequential]} {
        lappend registers $inst
    }
}
if {![dict size $clusters]} {
    fail "the $stage database holds no spare cells"
}

# Center of a cell in microns
proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Spares that the map of a change takes
# SPARE_MAP names the map, and is empty for a layout with every spare free.
set mapped {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set file [open $::env(SPARE_MAP)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*\S+\s+c[0-9]+\s+(spare_\S+)} $line -> name]} {
            dict set mapped $name 1
        }
    }
    close $file
    puts "spare_report: $::env(SPARE_MAP) takes [dict size $mapped] spares"
}

# Check each cluster and find its center
# A spare is used when one of its inputs leaves the tie, and exactly the
# spares of the map may be used.
set centers {}
set mix {}
set used_mix {}
set left_mix {}
foreach {cluster insts} $clusters {
    set used_here {}
    set left_here {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set kind [[$inst getMaster] getName]
        dict incr mix $kind
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE SI}} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                }
            }
            if {![string match spare_${cluster}_tie* $driver]} {
                set used 1
                if {![dict exists $mapped [$inst getName]]} {
                    fail "[$inst getName]/$pin is driven by '$driver', not by its cluster's tie cell, and no map takes it"
                }
            }
        }
        if {[dict exists $mapped [$inst getName]] && !$used} {
            fail "[$inst getName] is in the map, but every input is still on the tie"
        }
        if {[regexp {_tie(_high)?$} [$inst getName]]} {
        } elseif {$used} {
            lappend used_here [regsub {_ASAP7.*} $kind ""]
            dict incr used_mix $kind
        } else {
            lappend left_here [regsub {_ASAP7.*} $kind ""]
            dict incr left_mix $kind
        }
        if {![$inst isDoNotTouch]} {
            fail "[$inst getName] is not dont_touch"
        }
    }
    set here [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    dict set centers $cluster $here
    puts [format "spare_report: cluster %s, %d cells, at %.1f %.1f um, %d used, %d left" $cluster [llength $insts] {*}$here \
        [llength $used_here] [llength $left_here]]
    if {[llength $used_here]} {
        puts "spare_report:   used [join [lsort $used_here] {, }]"
        puts "spare_report:   left [join [lsort $left_here] {, }]"
    }
}
set missing {}
foreach name [dict keys $mapped] {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "the map names spares that the layout lacks: $missing"
}

# Distance from every register to the nearest cluster
set farthest {0 ""}
foreach inst $registers {
    set position [center $inst]
    set nearest ""
    foreach here [dict values $centers] {
        set step [expr {hypot([lindex $position 0] - [lindex $here 0], [lindex $position 1] - [lindex $here 1])}]
        if {$nearest eq "" || $step < $nearest} {
            set nearest $step
        }
    }
    if {$nearest > [lindex $farthest 0]} {
        set farthest [list $nearest [$inst getName]]
    }
}

# Leakage and power of the spares at each corner
set spares [get_cells spare_*]
set leakage {}
set power {}
foreach corner {slow fast} {
    set power_file $build_dir/$stage/spare_power_$corner.txt
    report_power -corner $corner -instances $spares > $power_file
    set file [open $power_file]
    set text [read $file]
    close $file
    set total 0.0
    set whole 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+spare_} $line -> internal switching leak all]} {
            set total [expr {$total + $leak}]
            set whole [expr {$whole + $all}]
        }
    }
    if {$whole == 0.0} {
        fail "the power report of the spares at $corner has no rows"
    }
    dict set leakage $corner $total
    dict set power $corner $whole
}

puts "spare_report: mix [join [lmap {master count} $mix {format "%s %d" $master $count}] {, }]"
puts "spare_report: used [join [lmap {master count} $used_mix {format "%s %d" $master $count}] {, }]"
puts "spare_report: left [join [lmap {master count} $left_mix {format "%s %d" $master $count}] {, }]"
puts [format "spare_report: %d spare cells, %.1f um2, %.2f%% of the cell area of %.1f um2" \
    [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spare_report: leakage %.3f uW at SS, %.3f uW at FF" \
    [expr {1e6 * [dict get $leakage slow]}] [expr {1e6 * [dict get $leakage fast]}]]
puts [format "spare_report: power with the spare flops clocked and their data still, %.1f uW at SS, %.1f uW at FF" \
    [expr {1e6 * [dict get $power slow]}] [expr {1e6 * [dict get $power fast]}]]
puts [format "spare_report: every register within %.1f um of a cluster's center (farthest %s)" {*}$farthest]
puts "spare_report: PASS"
