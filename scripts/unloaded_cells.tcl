# Cells without a load

set report unloaded_cells
source $::env(FLOW_DIR)/settings.tcl

proc fail {message} {
    puts "$::report: FAIL, $message"
    exit 1
}

# Read the database of the report stage
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    fail "$database is missing"
}
puts "$report: reading $database"
read_db $database
set block [ord::get_db_block]

# Sort the instances
# Taps, fill, decaps and spares are counted apart and never judged. A spare
# is a load like any other cell, so its cluster's tie cell stays live.
set apart {taps 0 fill 0 decaps 0 spares 0 "spares with open outputs" 0}
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$inst getName]
    if {[$master isBlock]} continue
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        dict incr apart taps
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr apart fill
        continue
    }
    if {[string match DECAP* [$master getName]]} {
        dict incr apart decaps
        continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        fail "$name has a master of type $type ([$master getName]), which this check does not know"
    }
    set outputs [lmap iterm [$inst getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
    if {![llength $outputs]} {
        fail "$name ([$master getName]) has no output pin"
    }
    if {[string match spare_c* $name]} {
        dict incr apart spares
        set open 1
        foreach iterm $outputs {
            if {[$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            dict incr apart "spares with open outputs"
        }
        continue
    }
    dict set candidates $name $inst
}
if {![dict size $candidates]} {
    fail "the $stage database holds no standard cells"
}
puts "$report: [dict size $candidates] cells to judge, [dict get $apart spares] spares apart"

# Whether any output of a cell reaches a load
# A load is an input of a cell not yet found dead, or an output port.
proc has_load {inst} {
    global dead
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach port [$net getBTerms] {
            if {[$port getIoType] in {OUTPUT INOUT}} {
                return 1
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {![dict exists $dead [[$load getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Find the cells with no load at all
set dead {}
set queue {}
dict for {name inst} $candidates {
    if {![has_load $inst]} {
        dict set dead $name 1
        lappend queue $inst
    }
}
set direct [dict size $dead]
puts "$report: $direct cells with no load on any output"

# Follow the dead cells back to their drivers
# A driver is judged again each time one of its loads is found dead, so a
# chain of dead gates is found whole.
set round 0
while {[llength $queue]} {
    incr round
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set name [[$driver getInst] getName]
                if {![dict exists $candidates $name] || [dict exists $dead $name]} continue
                if {![has_load [$driver getInst]]} {
                    dict set dead $name 1
                    lappend next [$driver getInst]
                }
            }
        }
    }
    set queue $next
}
set behind [expr {[dict size $dead] - $direct}]
puts "$report: $behind cells whose loads are all dead cells, found in [expr {max($round - 1, 0)}] rounds"

# Count the dead cells by kind
set kinds {"tie cells" 0 flops 0 gates 0}
set rows {}
foreach name [lsort -dictionary [dict keys $dead]] {
    set master [[dict get $candidates $name] getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        dict incr kinds "tie cells"
    } elseif {[$master isSequential]} {
        dict incr kinds flops
    } else {
        dict incr kinds gates
    }
    lappend rows [list [string map {\\ ""} $name] [$master getName]]
}
dict for {kind count} $apart {
    puts "$report: apart, $kind $count"
}
dict for {kind count} $kinds {
    puts "$report: without a load, $kind $count"
}

# List the first 50
foreach row [lrange $rows 0 49] {
    puts [format "%s:   %-60s %s" $report {*}$row]
}
if {[llength $rows] > 50} {
    puts "$report:   and [expr {[llength $rows] - 50}] more"
}

if {[llength $rows]} {
    fail "[llength $rows] cells drive no load ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }])"
}
puts "$report: PASS"
