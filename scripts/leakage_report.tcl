# Leakage breakdown

# Stop with a failure line
proc fail {message} {
    puts "leakage_report: FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {LEAKAGE_DB LEAKAGE_CORNER LEAKAGE_REPORT FLOW_DIR SDC_FILE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set database $::env(LEAKAGE_DB)
if {![file isfile $database]} {
    fail "database $database is missing"
}
set corner $::env(LEAKAGE_CORNER)
source $::env(FLOW_DIR)/settings.tcl
if {![dict exists $corner_libraries $corner]} {
    fail "unknown corner $corner, expected one of [join [dict keys $corner_libraries] {, }]"
}
set corner_name [dict get $corner_libraries $corner]
set spef [expr {[info exists ::env(LEAKAGE_SPEF)] ? [string trim $::env(LEAKAGE_SPEF)] : ""}]
if {$spef ne "" && ![file isfile $spef]} {
    fail "parasitics $spef are missing"
}
set shift_sdc [file dirname $::env(SDC_FILE)]/shift.sdc
if {![file isfile $shift_sdc]} {
    fail "shift constraints $shift_sdc are missing"
}
set started [clock seconds]

# Read the libraries of one corner and the database
set corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../tools/report.tcl
puts "leakage_report: reading $database at $corner_name"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set dbu [$block getDefUnits]

# Name of a database object as the netlist spells it
proc plain_name {name} {
    string map {\\ ""} $name
}

# Threshold class of a master
set classes {}
foreach master_cell [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set master [[ord::get_db] findMaster $master_cell]
    if {![$master isBlock] && [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_WELLTAP}} {
        fail "cell $master_cell is of type [$master getType], which no group takes"
    }
    if {[$master isBlock]} {
        dict set classes $master_cell macro
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master_cell -> suffix]} {
        dict set classes $master_cell [dict get {SL SLVT L LVT R RVT} $suffix]
    } else {
        fail "cell $master_cell has no threshold suffix and is no macro"
    }
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![llength [get_lib_cells -quiet */$master_cell]]} {
        fail "cell $master_cell has no Liberty view at $corner_name"
    }
}

# Load the wires for the slack figures at SS
set wires "none, since leakage needs none and slack is taken at SS only"
if {$corner eq "slow"} {
    if {$spef ne ""} {
        puts "leakage_report: reading $spef"
        read_spef $spef
        set wires "parasitics of $spef"
    } else {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        if {!$routed} {
            fail "$database has no routed wires, and LEAKAGE_SPEF is not set"
        }
        set spef [file dirname $database]/extract.spef
        if {![file isfile $spef]} {
            fail "$spef is missing, and LEAKAGE_SPEF is not set"
        }
        puts "leakage_report: reading $spef"
        set_layers
        read_spef $spef
        set wires "parasitics extracted as sign-off extracts them"
    }
}

# Time in the functional mode
# The scan ports keep their functional case analysis, so the leakage
# states are those of functional operation.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![llength [all_clocks]]} {
    fail "$::env(SDC_FILE) defines no clock"
}

# Name the clock network cells of the current mode
# A cell belongs to a clock tree when one of its outputs carries a clock
# in the timer's clock network.
proc clock_cells {} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        foreach pin [get_pins -of_objects [timer_instance $inst] -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                lappend names [$inst getName]
                break
            }
        }
    }
    return $names
}
set clock_tree {}
foreach name [clock_cells] {
    dict set clock_tree $name functional
}
puts "leakage_report: [dict size $clock_tree] clock cells in functional mode"

# Weight the leakage states by a workload, if one is given
# LEAKAGE_ACTIVITY names the activity file of sign-off's power check,
# which sets each pin's duty from the simulated workload. Without it the
# timer's default activity weights every state, which reads about a third
# less at SS.
set activity [expr {[info exists ::env(LEAKAGE_ACTIVITY)] ? [string trim $::env(LEAKAGE_ACTIVITY)] : ""}]
if {$activity ne ""} {
    if {![file isfile $activity]} {
        fail "activity $activity is missing"
    }
    namespace eval ::so {}
    proc sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -activity 0 -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -activity 0 -duty $duty
    }
    source $activity
    puts "leakage_report: states weighted by the workload in $activity"
} else {
    puts "leakage_report: states weighted by the timer's default activity"
}

# Take the leakage of every cell
# The power is taken with the functional case analysis, before any other
# mode is read.
set leakage {}
foreach inst [$block getInsts] {
    dict set leakage [$inst getName] [lindex [sta::instance_power [timer_instance $inst] [sta::cmd_scene]] 2]
}
puts "leakage_report: leakage taken for [dict size $leakage] instances"

# Spares that the map of a change takes
set taken {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    if {![file isfile $::env(SPARE_MAP)]} {
        fail "spare map $::env(SPARE_MAP) is missing"
    }
    set file [open $::env(SPARE_MAP)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*\S+\s+c[0-9]+\s+(spare_\S+)} $line -> name]} {
            dict set taken $name 1
        }
    }
    close $file
    puts "leakage_report: $::env(SPARE_MAP) takes [dict size $taken] spares"
}

# Split the named cells into units
# A unit is the first level of the hierarchical name. A first-level unit
# that holds more than a fifth of the named cells (each band) is split one
# level further.
set first_counts {}
set named_total 0
foreach inst [$block getInsts] {
    set parts [split [plain_name [$inst getName]] .]
    if {[llength $parts] > 1} {
        dict incr first_counts [lindex $parts 0]
        incr named_total
    }
}
set deep_units [dict keys [dict filter $first_counts script {unit count} {expr {$count > $named_total / 5.0}}]]

proc unit_of_name {name} {
    global deep_units
    set parts [lrange [split [plain_name $name] .] 0 end-1]
    if {![llength $parts]} {
        return ""
    }
    set depth [expr {[lindex $parts 0] in $deep_units ? 2 : 1}]
    join [lrange $parts 0 $depth-1] .
}

# Common unit of a list of units, or nothing
proc common_unit {units} {
    set common [split [lindex $units 0] .]
    foreach unit [lrange $units 1 end] {
        set parts [split $unit .]
        set length 0
        while {$length < [llength $common] && [lindex $common $length] eq [lindex $parts $length]} {
            incr length
        }
        set common [lrange $common 0 $length-1]
    }
    join $common .
}

# Unit of a cell without a prefix, from the cells that it drives
# Synthesis flattened the logic, so most gates carry no hierarchical name.
# Such a gate takes the common unit of the named cells that its outputs
# reach through other unnamed gates. Scan inputs and ports count only
# where nothing else is reached, so that a scan chain or a port does not
# join two units.
proc traced_unit {inst} {
    global traced
    set name [$inst getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    dict set traced $name ""
    set strong {}
    set weak {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            lappend weak "(ports)"
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            set unit [unit_of_name [$cell getName]]
            if {$unit eq ""} {
                set unit [traced_unit $cell]
            }
            if {$unit eq ""} continue
            if {[[$load getMTerm] getName] in {SI SE} || $unit eq "(ports)"} {
                lappend weak $unit
            } else {
                lappend strong $unit
            }
        }
    }
    set strong [lsort -unique [lsearch -all -inline -not $strong "(*"]]
    set weak [lsort -unique $weak]
    if {[llength $strong]} {
        set unit [common_unit $strong]
    } elseif {[llength [lsearch -all -inline -not $weak "(*"]]} {
        set unit [common_unit [lsearch -all -inline -not $weak "(*"]]
    } elseif {"(ports)" in $weak} {
        set unit "(ports)"
    } else {
        set unit "(not traced)"
    }
    if {$unit eq ""} {
        set unit "(several units)"
    }
    dict set traced $name $unit
    return $unit
}
set traced {}

# Stem of a name without a unit prefix
proc name_stem {name} {
    set name [plain_name $name]
    if {[regexp {^_[0-9]+_$} $name]} {
        return "synthesis gates (_N_)"
    }
    regsub -all {[0-9]+} $name N
}

# Sort every cell into its group
# The order decides: macros, fill and taps, free spares, hold cells, clock
# trees, flops, then logic by unit. Spares and hold cells follow the rule
# of the hold buffer report, so that its count is matched here.
set cells {}
set physical {count 0 area 0.0 leakage 0.0}
set unprefixed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set master_cell [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set power [dict get $leakage $name]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr physical count
        dict set physical area [expr {[dict get $physical area] + $area}]
        dict set physical leakage [expr {[dict get $physical leakage] + $power}]
        continue
    }
    set class [dict get $classes $master_cell]
    set unit ""
    if {$class eq "macro"} {
        set group macros
    } elseif {[string match spare_* $name] && ![dict exists $taken $name]} {
        set group spares
    } elseif {[regexp {^hold[0-9]+$} $name] || [string match HB* $master_cell]} {
        set group "hold cells"
    } elseif {[dict exists $clock_tree $name]} {
        set group "clock trees"
    } elseif {[$master isSequential]} {
        set group flops
    } else {
        set unit [unit_of_name $name]
        set how named
        if {$unit eq ""} {
            set unit [traced_unit $inst]
            set how traced
            set stem [name_stem $name]
            set figures [expr {[dict exists $unprefixed $stem] ? [dict get $unprefixed $stem] : {0 0.0}}]
            dict set unprefixed $stem [list [expr {[lindex $figures 0] + 1}] [expr {[lindex $figures 1] + $power}]]
        }
        set group "logic $unit"
    }
    dict set cells $name [list $group $class $area $power $master_cell]
}
puts "leakage_report: [dict size $cells] cells sorted, [dict get $physical count] fill and tap cells apart"

# Worst setup slack through a cell in ps, or nothing when unconstrained
proc cell_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [timer_instance $inst]] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Setup slack of every endpoint within 100 ps, one figure an endpoint
proc endpoint_slacks {} {
    set limit 200000
    set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 100]
    if {[llength $paths] >= $limit} {
        fail "more than $limit endpoints within 100 ps, so the count is cut short"
    }
    set slacks {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [lindex [path_figures $path] 0]
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# Count the endpoints near zero slack in the current mode
set wall_limits {0 10 25 50 100}
proc slack_wall {mode} {
    global wall_limits
    set slacks [dict values [endpoint_slacks]]
    set row [list $mode [format %.1f [worst_slack -max]]]
    foreach limit $wall_limits {
        lappend row [llength [lmap slack $slacks {if {$slack >= $limit} continue; set slack}]]
    }
    puts "leakage_report: $mode setup WNS [lindex $row 1] ps, [lindex $row 3] endpoints under 10 ps,\
        [lindex $row 4] under 25 ps"
    return $row
}

# Take the functional slack of the SLVT and LVT cells
set slack_classes {SLVT LVT}
set slacks {}
set wall_rows {}
if {$corner eq "slow"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ni $slack_classes} continue
        dict set slacks $name functional [cell_slack $inst]
    }
    puts "leakage_report: functional slack taken for [dict size $slacks] SLVT and LVT cells"
    lappend wall_rows [slack_wall functional]
}

# Add the clock cells of shift mode
# scan_clk reaches the trees through the clock muxes in shift mode only,
# so the buffers of its legs are clock cells that the functional mode
# does not see. Leakage stays as taken in the functional mode.
puts "leakage_report: reading the shift mode"
read_mode shift $shift_sdc
set shift_only 0
foreach name [clock_cells] {
    if {[dict exists $clock_tree $name]} continue
    dict set clock_tree $name shift
    incr shift_only
    set record [dict get $cells $name]
    if {[lindex $record 0] ni {spares "hold cells"}} {
        dict set cells $name [lreplace $record 0 0 "clock trees"]
    }
}
puts "leakage_report: $shift_only more clock cells in shift mode"

# Take the shift slack of the same cells
if {$corner eq "slow"} {
    dict for {name figures} $slacks {
        dict set slacks $name shift [cell_slack [$block findInst $name]]
    }
    lappend wall_rows [slack_wall shift]
}

# Sum the cells by class and by group
set standard {count 0 area 0.0 leakage 0.0}
set class_sums {}
set group_sums {}
foreach {name record} $cells {
    lassign $record group class area power
    if {$class ne "macro"} {
        dict incr standard count
        dict set standard area [expr {[dict get $standard area] + $area}]
        dict set standard leakage [expr {[dict get $standard leakage] + $power}]
    }
    foreach key [list [list class $class] [list group $group] [list group $group $class]] {
        if {![dict exists $class_sums $key]} {
            dict set class_sums $key {0 0.0 0.0}
        }
        lassign [dict get $class_sums $key] count sum_area sum_power
        dict set class_sums $key [list [incr count] [expr {$sum_area + $area}] [expr {$sum_power + $power}]]
    }
}
set total [dict get $standard leakage]
if {$total <= 0.0} {
    fail "the standard cells of $database show no leakage"
}
set all_leakage [dict get $physical leakage]
foreach power [dict values $leakage] {
    set all_leakage [expr {$all_leakage + $power}]
}

# Figures of one key: count, area and leakage
proc sums {key} {
    global class_sums
    expr {[dict exists $class_sums $key] ? [dict get $class_sums $key] : {0 0.0 0.0}}
}

# Lines of a fixed-width table, text left and numbers right
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat - $width}] "  "]
    set lines {}
    foreach row [concat [list $header] $rows] {
        set fields [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
        foreach cell [lrange $row 1 end] width [lrange $widths 1 end] {
            lappend fields [format %*s $width $cell]
        }
        lappend lines [string trimright [join $fields "  "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    return $lines
}

# Lines of a paragraph, wrapped at 76 characters
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return $lines
}

proc microwatts {power} {
    format %.2f [expr {1e6 * $power}]
}

proc percent {part whole} {
    format %.1f%% [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Threshold classes
set class_rows {}
foreach class {SLVT LVT RVT} {
    lassign [sums [list class $class]] count area power
    lappend class_rows [list $class $count [percent $count [dict get $standard count]] [format %.1f $area] \
        [microwatts $power] [percent $power $total]]
}
lappend class_rows [list "standard cells" [dict get $standard count] 100.0% [format %.1f [dict get $standard area]] \
    [microwatts $total] 100.0%]
lassign [sums {class macro}] count area power
lappend class_rows [list macros $count - [format %.1f $area] [microwatts $power] -]
lappend class_rows [list "fill and taps" [dict get $physical count] - [format %.1f [dict get $physical area]] \
    [microwatts [dict get $physical leakage]] -]

# Groups, each split by class
set order {macros "clock trees" "hold cells" spares flops}
set units [lsort [lmap key [dict keys $class_sums] {
    if {[llength $key] != 2 || [lindex $key 0] ne "group" || ![string match "logic *" [lindex $key 1]]} continue
    lindex $key 1
}]]
set group_rows {}
foreach group [concat $order [lsearch -all -inline -not $units "logic (*"] [lsearch -all -inline $units "logic (*"]] {
    lassign [sums [list group $group]] count area power
    set row [list $group $count [format %.1f $area] [microwatts $power] \
        [expr {$group eq "macros" ? "-" : [percent $power $total]}]]
    foreach class {SLVT LVT RVT} {
        lassign [sums [list group $group $class]] class_count class_area class_power
        lappend row $class_count [microwatts $class_power]
    }
    lappend group_rows $row
}

# Cells without a unit prefix, by the stem of their name
set stem_rows {}
foreach {stem figures} [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}}}} $unprefixed] {
    lappend stem_rows [list $stem [lindex $figures 0] [microwatts [lindex $figures 1]] [percent [lindex $figures 1] $total]]
}

# Slack histograms of the SLVT and LVT cells outside the clock trees
set bins {{< 0} 0 {0 to 10} 10 {10 to 25} 25 {25 to 50} 50 {50 to 100} 100 {100 to 200} 200 {> 200} inf}
proc bin_of {slack} {
    global bins
    if {$slack eq ""} {
        return unconstrained
    }
    foreach {label limit} $bins {
        if {$limit eq "inf" || $slack < $limit} {
            return $label
        }
    }
}
set histograms {}
dict for {name figures} $slacks {
    lassign [dict get $cells $name] group class area power
    if {$group in {"clock trees" spares}} continue
    set both [dict get $figures functional]
    set shift [dict get $figures shift]
    if {$both eq "" || ($shift ne "" && $shift < $both)} {
        set both $shift
    }
    foreach {mode slack} [list functional [dict get $figures functional] both $both] {
        set key [list $class $mode [bin_of $slack]]
        set previous [expr {[dict exists $histograms $key] ? [dict get $histograms $key] : {0 0.0}}]
        dict set histograms $key [list [expr {[lindex $previous 0] + 1}] [expr {[lindex $previous 1] + $power}]]
    }
}

# Write the report
set corner_label [dict get {slow SS typical TT fast FF} $corner]
set lines [list "Leakage of $design at $corner_label" ""]
lappend lines "Database     $database"
lappend lines "Libraries    kit NLDM Liberty at $corner_name, register file macros from their typical view"
lappend lines "Constraints  $::env(SDC_FILE) for leakage and functional slack, $shift_sdc for shift"
lappend lines "Wires        $wires"
lappend lines ""
set weighting [expr {$activity ne "" ? "the duty of every pin from the workload's activity file ($activity)" : \
    "its default activity (0.1 transitions per cycle and duty 0.5 at the inputs, propagated through the cell functions)"}]
lappend lines {*}[paragraph "Leakage is the timer's per-instance power with the functional case analysis\
    and $weighting. The Liberty gives leakage for each state of a cell's pins, and the timer weights each\
    state by the product of its pins' duties, taken as independent. An inverter at duty 0.5 thus counts a\
    quarter of each of its two states and half of its leakage is left out, and the Liberty's state-free\
    figure is not used for the remainder. Pins held by case analysis count in their held state."]
lappend lines "" "Threshold classes" ""
lappend lines {*}[table {Class Cells "Share of cells" "Area (um2)" "Leakage (uW)" "Share of leakage"} $class_rows]
lappend lines "" {*}[paragraph "Shares are taken over the standard cells, which exclude the macros and the\
    fill and tap cells."]
lappend lines "" "Groups" ""
lappend lines {*}[table {Group Cells "Area (um2)" "Leakage (uW)" Share "SLVT" "SLVT (uW)" "LVT" "LVT (uW)" \
    "RVT" "RVT (uW)"} $group_rows]
lappend lines "" {*}[paragraph "Each cell is counted once, in the first group that takes it: macros, spares\
    (names that begin with spare_, apart from those that the map of a change takes), hold cells (names hold\
    followed by a number, and every delay cell), clock trees (cells with an output in the timer's clock\
    network in functional or shift mode), flops (the other sequential cells), then logic by unit. A unit is\
    the first level of the hierarchical name, and a first level that holds more than a fifth of the named\
    cells is split one level further ([join $deep_units {, }]). A gate without a prefix takes the common unit\
    of the named cells that its outputs reach through other such gates. Where they share no unit it counts as\
    several units, and where it reaches only ports or scan inputs as ports. Where every load is a gate whose own\
    trace is still open, so that no unit is reached, it counts as not traced (make unloaded-cells finds the\
    cells that drive nothing). Clock cells: [llength [lsearch -all [dict values $clock_tree] functional]] in functional mode,\
    $shift_only more in shift mode."]
lappend lines "" "Cells without a unit prefix" ""
lappend lines {*}[table {"Name stem" Cells "Leakage (uW)" Share} $stem_rows]
lappend lines "" {*}[paragraph "These cells are spread over the logic groups above by the units that they\
    drive."]
if {$corner eq "slow"} {
    foreach class $slack_classes {
        set rows {}
        foreach label [concat [dict keys $bins] unconstrained] {
            set row [list $label]
            foreach mode {functional both} {
                set key [list $class $mode $label]
                lassign [expr {[dict exists $histograms $key] ? [dict get $histograms $key] : {0 0.0}}] count power
                lappend row $count [microwatts $power]
            }
            lappend rows $row
        }
        lappend lines "" "Setup slack of the $class cells at SS" ""
        lappend lines {*}[table {"Slack (ps)" "Functional" "(uW)" "Both modes" "(uW)"} $rows]
    }
    lappend lines "" {*}[paragraph "Each cell is binned by the worst setup slack at any of its pins, in\
        functional mode and as the worse of functional and shift mode. Clock tree cells and spares are left\
        out, because a clock cell's threshold sets insertion delay and skew rather than slack."]
    set header {Mode "WNS (ps)"}
    foreach limit $wall_limits {
        lappend header "< $limit ps"
    }
    lappend lines "" "Endpoints near zero setup slack at SS" ""
    lappend lines {*}[table $header $wall_rows]
    lappend lines "" {*}[paragraph "Each column counts the endpoints whose worst setup slack is under the\
        figure, negative slack included."]
} else {
    lappend lines "" {*}[paragraph "Slack is given by the run at SS only."]
}
lappend lines "" [format "All instances %s uW, of which standard cells %s uW, macros %s uW. Run time %d s." \
    [microwatts $all_leakage] [microwatts $total] [microwatts [lindex [sums {class macro}] 2]] \
    [expr {[clock seconds] - $started}]]

# Check that the groups hold every cell once
set group_total 0.0
foreach row $group_rows {
    set group_total [expr {$group_total + [lindex $row 3]}]
}
set expected [expr {1e6 * ($all_leakage - [dict get $physical leakage])}]
if {abs($group_total - $expected) > 0.01 * [llength $group_rows] + 1e-6 * $expected} {
    fail [format "the groups sum to %.2f uW against %.2f uW over the cells" $group_total $expected]
}

set output [open $::env(LEAKAGE_REPORT) w]
puts $output [join $lines \n]
close $output

# Write every cell for a later look, if asked
if {[info exists ::env(LEAKAGE_CELLS)] && $::env(LEAKAGE_CELLS) ne ""} {
    set output [open $::env(LEAKAGE_CELLS) w]
    puts $output [join {instance cell class group leakage_w functional_slack_ps shift_slack_ps} \t]
    foreach {name record} $cells {
        lassign $record group class area power master_cell
        set figures [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : {functional "" shift ""}}]
        puts $output [join [list [plain_name $name] $master_cell $class $group $power \
            [dict get $figures functional] [dict get $figures shift]] \t]
    }
    close $output
}

puts [format "leakage_report: %s standard-cell leakage %s uW (SLVT %s, LVT %s, RVT %s), macros %s uW, wrote %s" \
    $corner_label [microwatts $total] {*}[lmap class {SLVT LVT RVT} {microwatts [lindex [sums [list class $class]] 2]}] \
    [microwatts [lindex [sums {class macro}] 2]] $::env(LEAKAGE_REPORT)]
puts "leakage_report: PASS"
