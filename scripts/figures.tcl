# Layout figures

set design $::env(DESIGN)
set database $::env(FIGURES_DB)
set when $::env(FIGURES_WHEN)
set misses 0
set opens 0

# Read the grade's open items
# A row of signoff/pending keyed figures-GRADE:FIGURE holds a figure that
# misses its bar open, with its reason. A row whose figure meets its bar
# is a miss of its own, since it must be removed.
set pending {}
if {[file exists signoff/pending]} {
    set rows [open signoff/pending]
    while {[gets $rows line] >= 0} {
        if {[regexp "^figures-$::env(GRADE):(\\S+)\\s+(.+)$" [string trim $line] -> name reason]} {
            dict set pending $name $reason
        }
    }
    close $rows
}

# Print a figure and judge it
proc figure {name value format verdict bar} {
    global misses opens pending
    if {[dict exists $pending $name]} {
        if {$verdict eq "FAIL"} {
            set verdict OPEN
            append bar ", open: [dict get $pending $name]"
            incr opens
        } elseif {$verdict eq "PASS"} {
            set verdict FAIL
            append bar ", but signoff/pending still lists it"
        }
    }
    puts [format "FIGURE %s $format %s (%s)" $name $value $verdict $bar]
    if {$verdict eq "FAIL"} {
        incr misses
    }
}

proc verdict {pass} {
    expr {$pass ? "PASS" : "FAIL"}
}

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

puts "figures: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the areas by kind
# Fill and decap cells are physical only, so neither counts. Spare cells
# (spare_ followed by anything) count among the cells and are summed
# apart too, and one that drives logic is no longer a spare unless the map
# of a change takes it.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set instances 0
set spare_cells 0
set spare_area 0.0
set used_spares {}
set taken_spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    incr instances
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
        if {[string match spare_* [$inst getName]]} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
            if {[dict exists $taken [$inst getName]]} {
                lappend taken_spares [$inst getName]
            } elseif {[drives_logic $inst]} {
                lappend used_spares [$inst getName]
            }
        }
    }
}
if {$cells == 0 || $macro_area == 0.0} {
    error "figures: $database holds $cells cells and no macro area, so nothing can be measured"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "figures: %.1f um2 of cells, %.1f of taps, %.1f of macros" $cell_area $tap_area $macro_area]
puts [format "figures: %d spare cells, %.1f um2, counted among the cells" $spare_cells $spare_area]
puts [format "figures: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Utilization over the core
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
if {$when eq "synthesis"} {
    source $::env(FLOW_DIR)/settings.tcl
    lassign [lmap share $utilization_band {expr {100.0 * $share}}] lowest highest
    figure utilization_synthesis_pct $utilization %.2f [verdict [expr {$utilization >= $lowest && $utilization <= $highest}]] \
        [format "%.1f to %.1f about the 52%% target" $lowest $highest]
} else {
    figure utilization_pct $utilization %.2f INFO "no bar after the first synthesis"
}

# Outline 2:1 and long east-west, core for information
set suffix [expr {$when eq "synthesis" ? "_synthesis" : ""}]
set outline_ratio [expr {$die_width / $die_height}]
set core_ratio [expr {$core_width / $core_height}]
figure outline_ratio$suffix $outline_ratio %.3f [verdict [expr {abs($outline_ratio - 2.0) <= 0.02}]] "2 +- 0.02"
figure core_ratio$suffix $core_ratio %.3f INFO "the die holds the outline"

# Threshold mix and size of the current layout
if {$when ne "synthesis"} {
    set slvt_share [expr {100.0 * $slvt_cells / $cells}]
    figure slvt_share_pct $slvt_share %.2f [verdict [expr {$slvt_share <= 28.0}]] "at most 28, $slvt_cells of $cells cells"

    # Take the size bar from the limits
    set limits [open signoff/$design.limits.toml]
    set size_bar ""
    while {[gets $limits line] >= 0} {
        regexp {^cells\s*=\s*(\d+)\s*(#.*)?$} $line -> size_bar
    }
    close $limits
    if {$size_bar eq ""} {
        error "figures: signoff/$design.limits.toml gives no cells setting"
    }
    figure flat_instances $instances %d [verdict [expr {$instances <= $size_bar}]] \
        "at most $size_bar, spare cells counted, fill and decap cells left out"
    figure flat_instances_without_spares [expr {$instances - $spare_cells}] %d INFO "spare cells left out"

    # Cell area with and without the spares
    figure cell_area_um2 $cell_area %.1f INFO "spare cells counted"
    figure cell_area_without_spares_um2 [expr {$cell_area - $spare_area}] %.1f INFO "spare cells left out"
    set used [llength $used_spares]
    set spare_note [expr {$used == 0 ? "none drives logic" : $used == 1 ? "[lindex $used_spares 0] drives logic" : \
        "[lindex $used_spares 0] and [expr {$used - 1}] more drive logic"}]
    figure spare_cells $spare_cells %d [verdict [expr {![llength $used_spares]}]] "named spare_, $spare_note"
    figure spare_area_um2 $spare_area %.1f INFO "spare cells alone"
    figure spares_taken [llength $taken_spares] %d [verdict [expr {[llength $taken_spares] == [dict size $taken]}]] \
        "of the [dict size $taken] that the change's map names, counted among the spare cells"
}

if {$misses} {
    puts "figures: $misses missed on $database"
    puts "FIGURES FAIL"
    exit 1
}
if {$opens} {
    puts "figures: $opens open on signoff/pending, the rest met on $database"
    puts "FIGURES OPEN"
    exit 0
}
puts "figures: all met on $database"
puts "FIGURES PASS"
