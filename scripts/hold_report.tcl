# Hold buffer report

set report hold_report
set corners {slow fast}
source [file dirname [info script]]/report_setup.tcl
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]
set dbu [$block getDefUnits]

# Whether a cell drives a port or a cell other than a spare
# A spare flop sits on a scan chain, so the next flop's scan input, and
# any buffer or delay cell that leads only there, is no logic.
proc drives_logic {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[string match spare_* [$cell getName]] || [[$load getMTerm] getName] eq "SI"} continue
            if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && ![drives_logic $cell]} continue
            return 1
        }
    }
    return 0
}

# Spares that the map of a change takes
# SPARE_MAP names the map of a metal-only change, whose spares carry logic.
set taken {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set file [open $::env(SPARE_MAP)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*\S+\s+c[0-9]+\s+(spare_\S+)} $line -> name]} {
            dict set taken $name 1
        }
    }
    close $file
}

# Sum the standard-cell area and find the hold cells
# Hold repair names every cell that it inserts hold<N>, and later sizing
# keeps the name. The flow allows the kit's delay cells only inside hold
# repair, which also sizes a few buffers into delay cells, so every delay
# cell counts as a hold cell too, whatever its name.
# Spare cells (spare_ followed by anything) carry no signal until an ECO
# uses them, so they are left out of the area that the share divides by,
# and none is a hold cell, not even a spare delay cell. A spare that the
# map of a change takes counts as a standard cell. Any other spare that
# drives anything but other spares is in use, and fails the report.
set cell_area 0.0
set hold_cells {}
set other_delay_cells 0
set other_delay_area 0.0
set spare_cells 0
set spare_area 0.0
set used_spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match spare_* [$inst getName]] && ![dict exists $taken [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
        if {[drives_logic $inst]} {
            lappend used_spares [$inst getName]
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells [list $inst $area]
    } elseif {[string match HB* [$master getName]]} {
        lappend hold_cells [list $inst $area]
        incr other_delay_cells
        set other_delay_area [expr {$other_delay_area + $area}]
    }
}
if {$cell_area == 0.0} {
    fail "the $stage database holds no standard cells"
}

# Buffer or delay cell, which a hold chain passes through
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match HB* $name]}
}

# Group a hold cell by the pins that its chain of buffers reaches
# The first group that applies is taken: macro inputs, scan inputs (SI or
# SE), ports (the chain starts at an input port or ends at an output
# port), functional paths.
proc hold_group {inst} {
    global macro_pins port_buses
    set ends {}
    set port 0
    set buses {}
    set queue [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            set port 1
            lappend buses [regsub {\[.*$} [$bterm getName] {}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend ends $iterm
            }
        }
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set port 1
            foreach bterm [$net getBTerms] {
                lappend buses [regsub {\[.*$} [$bterm getName] {}]
            }
            break
        }
        set drivers [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; $iterm getInst}]
        if {[llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} break
        set net [[[lindex $drivers 0] findITerm A] getNet]
    }
    set group "functional paths"
    foreach iterm $ends {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
            set group "macro inputs"
        } elseif {[[$iterm getMTerm] getName] in {SI SE} && $group ne "macro inputs"} {
            set group "scan inputs"
        }
    }
    if {$port && $group eq "functional paths"} {
        set group ports
        foreach bus [lsort -unique $buses] {
            dict incr port_buses $bus
        }
    }
    return $group
}

# Sort the hold cells into their groups
set groups {}
foreach name {"macro inputs" "scan inputs" ports "functional paths"} {
    dict set groups $name {0 0.0}
}
set macro_pins {}
set port_buses {}
set hold_area 0.0
foreach entry $hold_cells {
    lassign $entry inst area
    set group [hold_group $inst]
    lassign [dict get $groups $group] count group_area
    dict set groups $group [list [incr count] [expr {$group_area + $area}]]
    set hold_area [expr {$hold_area + $area}]
}
set share [expr {$hold_area / $cell_area}]
puts [format "%s: %d hold cells, %.1f um2 of %.1f um2, %.2f%%" $report [llength $hold_cells] $hold_area \
    $cell_area [expr {100 * $share}]]
puts [format "%s: %d spare cells, %.1f um2, outside the standard-cell area" $report $spare_cells $spare_area]

# Judge the share and hold at FF
# The share counts only where hold is met, so hold at FF is checked too.
set failures {}
if {[llength $used_spares] == 1} {
    lappend failures "[lindex $used_spares 0] is named spare_ but drives logic, so it can't be left out as a spare"
} elseif {[llength $used_spares]} {
    lappend failures "[lindex $used_spares 0] and [expr {[llength $used_spares] - 1}] more cells named spare_ drive logic,\
        so they can't be left out as spares"
}
if {$share >= $hold_buffer_share} {
    lappend failures [format "hold cells take %.2f%% of the standard-cell area, over the %g%% budget" \
        [expr {100 * $share}] [expr {100 * $hold_buffer_share}]]
}
set hold_slack [worst_slack -min -scene fast]
if {$hold_slack < 0} {
    lappend failures [format "hold at FF misses by %.1f ps" [expr {-$hold_slack}]]
}

# Write the report
set results [list \
    [list "standard-cell area" [format "%.1f um2" $cell_area]] \
    [list "spare cells, not in that area" [format "%d (%.1f um2)" $spare_cells $spare_area]] \
    [list "hold cells" [llength $hold_cells]] \
    [list "hold cell area" [format "%.1f um2" $hold_area]] \
    [list share [format "%.2f%%" [expr {100 * $share}]]] \
    [list budget [format "under %g%%" [expr {100 * $hold_buffer_share}]]] \
    [list "hold WNS at FF" [format "%+.1f ps" $hold_slack]] \
    [list result [expr {[llength $failures] ? "FAIL" : "PASS"}]]]
set group_rows {}
dict for {group figures} $groups {
    lassign $figures count group_area
    lappend group_rows [list $group $count [format %.1f $group_area] [format %.2f%% [expr {100 * $group_area / $cell_area}]]]
}
lappend group_rows [list total [llength $hold_cells] [format %.1f $hold_area] [format %.2f%% [expr {100 * $share}]]]

set lines [generated_header "Hold buffers as built"]
lappend lines {*}[paragraph "This is the area of the hold buffers and delay cells of ``$design`` against the\
    budget of [format %g [expr {100 * $hold_buffer_share}]]% of the standard-cell area. [provenance] Hold is\
    timed at FF with the functional constraints, and the scan ports are timed too, as in the flow's own hold\
    repair."]
lappend lines "" "Results" "-------" "" {*}[table {Item Value} $results] ""
lappend lines "Where they sit" "--------------" ""
lappend lines {*}[paragraph "Each hold cell is counted once, in the first group that its chain of buffers\
    reaches, in this order: macro inputs, scan inputs (SI or SE of a scan flop), ports (the chain starts at an\
    input port or ends at an output port), and functional paths for the rest. The chains reach\
    [dict size $macro_pins] macro input pins."] ""
lappend lines {*}[table {Group Cells "Area (um2)" "Share of cell area"} $group_rows] ""
lappend lines {*}[paragraph "The port group by port, counting each cell under every port that its chain\
    reaches:"] ""
set bus_rows [lmap bus [lsort [dict keys $port_buses]] {list "``$bus``" [dict get $port_buses $bus]}]
if {![llength $bus_rows]} {
    set bus_rows [list [list none 0]]
}
lappend lines {*}[table {Port Cells} $bus_rows] ""
lappend lines "How cells are counted" "---------------------" ""
lappend lines {*}[paragraph "A cell counts as a hold buffer when hold repair inserted it, or when it is one of\
    the kit's delay cells. The repair names every cell that it inserts ``hold`` followed by a number, and later\
    sizing keeps the name, so the name decides whatever the master is now. The standard-cell area is that of\
    every cell in the database except the macros, the taps and end caps, the fill and the spare cells."] ""
lappend lines {*}[paragraph "Spare cells, whose names begin with ``spare_``, carry no signal until an ECO\
    uses them. They are left out of the standard-cell area, so that the share is taken over the logic that\
    the budget is set against and spares cannot dilute it, and none of them counts as a hold cell, even a\
    spare delay cell. Their count and area are given above. Cells that an ECO adds as logic count as\
    logic, and as hold cells where the rules above make them so."] ""
lappend lines {*}[paragraph [format "The flow allows the kit's delay cells only for the length of a hold repair,\
    and bars them for every other repair, so that no sizing takes one as an ordinary buffer. Delay cells that\
    carry another name than ``hold`` followed by a number, such as buffers that hold repair sized into delay\
    cells: %d (%.1f um2), counted above as hold cells." $other_delay_cells $other_delay_area]]
if {[llength $failures]} {
    lappend lines "" "Failures" "--------" ""
    foreach failure $failures {
        lappend lines "- $failure"
    }
}
write_report $build_dir/$stage/hold.rpt $lines

if {[llength $failures]} {
    puts "$report: FAIL, [join $failures {; }]"
    exit 1
}
puts "$report: PASS"
