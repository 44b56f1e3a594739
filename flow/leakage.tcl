# Leakage recovery

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set started [clock seconds]

# Stop with a failure line
proc fail {message} {
    puts "leakage: FAIL, $message"
    exit 1
}

# Read the routed and repaired design
set database $build_dir/eco/$design.odb
if {![file isfile $database]} {
    fail "$database is missing"
}
read_db $database
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
file mkdir $build_dir/leakage

# Time the functional mode at SS and FF
# The stage swaps masters alone and leaves the wires, so it reads the ECO
# stage's parasitics from the open extractor, as sign-off extracts them.
set parasitics $build_dir/eco/extract.spef
if {![file isfile $parasitics]} {
    fail "$parasitics is missing"
}
set_mode func
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]

# Time the shift mode in scenes of its own
# The port budgets of an SDC are set against every scene of the session, so
# the functional constraints are read before the shift scenes exist. The
# second reading gives the new scenes their wires.
set libraries [lmap library [get_libs *] {get_property $library filename}]
set_mode shift
define_scene shift_slow -mode shift -liberty [lsearch -all -inline -regexp $libraries {_SS_|fakeregfile}]
define_scene shift_fast -mode shift -liberty [lsearch -all -inline -regexp $libraries {_FF_|fakeregfile}]
read_spef $parasitics
read_sdc [file dirname $::env(SDC_FILE)]/shift.sdc
set setup_scenes {func slow shift shift_slow}
set hold_scenes {func fast shift shift_fast}

# Threshold of a master, from its name
proc threshold {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return ""
    }
    return $suffix
}

# Worst setup slack in ps over the signal pins of a cell, in every scene
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
        if {[get_property $pin direction] ni {input output} || [sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF"} continue
        if {![string is double -strict $slack]} {
            fail "slack [list $slack] at [get_full_name $pin]"
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Worst slack in ps of the endpoints below a limit in one scene, and the
# cells on their worst paths
proc endpoint_paths {scene delay limit {to {}}} {
    set endpoints {}
    set ends [expr {[llength $to] ? [list -to $to] : {}}]
    foreach path [find_timing_paths -path_delay $delay -scene $scene -slack_max $limit {*}$ends \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $endpoints $name] && $slack >= [lindex [dict get $endpoints $name] 0]} continue
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        set cells [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]]
        dict set endpoints $name [list $slack $cells $pins]
    }
    return $endpoints
}

# Leakage of the standard cells at SS in W, as the power report sums it
proc cell_leakage {} {
    global build_dir
    set file $build_dir/leakage/power.json
    report_power -scene slow -format json -digits 6 > $file
    set text [read [set channel [open $file]]]
    close $channel
    set total 0.0
    foreach group {Sequential Combinational Clock} {
        set start [string first "\"$group\"" $text]
        if {$start < 0 || ![regexp -start $start {"leakage":\s*([-0-9.e+]+)} $text -> leakage]} {
            fail "the power report has no leakage of $group"
        }
        set total [expr {$total + $leakage}]
    }
    return $total
}

# Count the standard cells by threshold
proc threshold_counts {} {
    set counts {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set suffix [threshold $master]
        if {$suffix eq ""} {
            fail "[$inst getName] has master $master of no known threshold"
        }
        dict incr counts $suffix
    }
    return $counts
}

# Figures of the timing in both modes, in ps
proc timing_figures {} {
    global setup_scenes hold_scenes
    set figures {}
    foreach {mode scene} $setup_scenes {
        set near 0
        set wall 0
        foreach entry [dict values [endpoint_paths $scene max 25]] {
            incr wall
            if {[lindex $entry 0] < 10} {
                incr near
            }
        }
        dict set figures $mode [list [worst_slack -max -scene $scene] $near $wall]
    }
    foreach {mode scene} $hold_scenes {
        dict lappend figures $mode [worst_slack -min -scene $scene]
    }
    return $figures
}

# Record the design before the swaps
set leakage_before [cell_leakage]
set counts_before [threshold_counts]
set figures_before [timing_figures]
set floor {}
foreach {mode scene} $setup_scenes {
    dict set floor $mode [expr {min($leakage_setup_margin, [worst_slack -max -scene $scene])}]
}
set hold_before {}
foreach {mode scene} $hold_scenes {
    dict set hold_before $mode [dict map {name entry} [endpoint_paths $scene min $hold_margin] {lindex $entry 0}]
}
puts [format "leakage: before, %.4f mW of cell leakage at SS, WNS func %.1f ps, shift %.1f ps" \
    [expr {$leakage_before * 1e3}] [lindex [dict get $figures_before func] 0] [lindex [dict get $figures_before shift] 0]]

# Find the clock network in both modes
set clock_cells {}
foreach mode {func shift} {
    set_mode $mode
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                dict set clock_cells [get_full_name [sta::db_to_sta_inst $inst]] 1
            }
        }
    }
}

# Find the registers beside the reference pins of the port budgets
# The port budgets count from the clock arrival at a reference register, so
# the registers on the same clock net keep their threshold. Their clock pin
# load would move every port's budget.
set budget_cells {}
foreach mode {func shift} {
    set_mode $mode
    write_sdc $build_dir/leakage/$mode.sdc
    set text [read [set channel [open $build_dir/leakage/$mode.sdc]]]
    close $channel
    foreach {match reference} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        foreach net [get_nets -of_objects [get_pins $reference]] {
            foreach pin [get_pins -of_objects $net] {
                dict set budget_cells [get_full_name [$pin instance]] 1
            }
        }
    }
}
if {![dict size $budget_cells]} {
    fail "the constraints name no reference pin for the port budgets"
}

# Check a threshold step and keep the steps that are allowed
# A step may not bring in a master that the dont-use list bars unless the
# cell's own master is barred by the same pattern, so the scan flops and
# delay cells can change threshold while the RVT XOR and XNOR gates stay
# out.
set allowed {}
proc allow_step {from to} {
    global allowed dont_use_cells corners
    foreach pattern $dont_use_cells {
        if {[string match $pattern $to] && ![string match $pattern $from]} {
            return 0
        }
    }
    if {[dict exists $allowed "$from $to"]} {
        return 1
    }
    set master [[ord::get_db] findMaster $from]
    set other [[ord::get_db] findMaster $to]
    if {$other eq "NULL"} {
        fail "$from has no master $to"
    }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        fail "$to differs in size from $from"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        fail "$to differs in pins from $from"
    }
    if {[llength [get_lib_cells -quiet */$to]] != [llength $corners]} {
        fail "$to lacks a Liberty view at one of the corners $corners"
    }
    dict set allowed "$from $to" 1
    return 1
}

# Collect the candidates
set candidates {}
set excluded {clock 0 budget 0 spare 0 dont_touch 0 physical 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [get_full_name [sta::db_to_sta_inst $inst]]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
        dict incr excluded physical
        continue
    }
    if {[string match spare_c* $name]} {
        dict incr excluded spare
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr excluded dont_touch
        continue
    }
    if {[dict exists $clock_cells $name]} {
        dict incr excluded clock
        continue
    }
    if {[dict exists $budget_cells $name]} {
        dict incr excluded budget
        continue
    }
    set from [$master getName]
    set suffix [threshold $from]
    if {$suffix eq ""} {
        fail "$name has master $from of no known threshold"
    }
    set steps 0
    foreach {first second} [dict get {SL {SL L SL R L R} L {L R} R {}} $suffix] {
        incr steps [allow_step [regsub {_(SL|L|R)$} $from _$first] [regsub {_(SL|L|R)$} $from _$second]]
    }
    if {$steps} {
        dict set candidates $name $inst
    }
}
set candidates [dict create {*}[lsort -stride 2 -index 0 $candidates]]
puts "leakage: [dict size $candidates] candidates, excluded [join [lmap {group count} $excluded {string cat "$count $group"}] {, }]"

# Measure the clock pin load of the most common flop
set flop_counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        dict incr flop_counts [regsub {_(SL|L|R)$} $master ""]
    }
}
set flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set loads {}
foreach suffix {SL L R} {
    foreach cell [get_lib_cells -quiet */${flop}_$suffix] {
        if {[string match *_SS_* [get_full_name $cell]]} {
            lappend loads [format "%s %.4f fF" $suffix [get_property [get_lib_pins [get_full_name $cell]/CLK] capacitance]]
        }
    }
}
puts "leakage: $flop clock pin at SS, [join $loads {, }]"

# Swap one threshold step and keep the step for a revert
set history {}
set sequence 0
proc swap {name to} {
    global candidates history sequence
    set inst [dict get $candidates $name]
    set from [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $to]
    dict lappend history $name [list [incr sequence] $from]
}

# Take back the latest step of a cell, and keep it from further swaps
proc revert {name} {
    global candidates history frozen
    set steps [dict get $history $name]
    set from [lindex $steps end 1]
    [dict get $candidates $name] swapMaster [[ord::get_db] findMaster $from]
    if {[llength $steps] > 1} {
        dict set history $name [lrange $steps 0 end-1]
    } else {
        dict unset history $name
    }
    dict set frozen $name 1
}

# Latest swapped cell on the worst path of each endpoint
# Where the path holds no swapped cell, the cells on its nets and on the
# clock nets of its registers are searched, because their pin loads move
# the path and its clock edges. Returns the cells and the endpoints that
# neither search explains.
proc latest_swaps {endpoints} {
    set cells {}
    set unexplained {}
    foreach endpoint [lsort [dict keys $endpoints]] {
        lassign [dict get $endpoints $endpoint] slack path_cells pins
        set latest [latest_of $path_cells]
        if {$latest eq ""} {
            set nets {}
            foreach pin [concat $pins [get_pins -of_objects [[lindex $pins end] instance]]] {
                foreach net [get_nets -quiet -of_objects $pin] {
                    dict set nets [get_full_name $net] $net
                }
            }
            set neighbours {}
            foreach net [dict values $nets] {
                foreach pin [get_pins -quiet -of_objects $net] {
                    lappend neighbours [get_full_name [$pin instance]]
                }
            }
            set latest [latest_of [lsort -unique $neighbours]]
        }
        if {$latest eq ""} {
            dict set unexplained $endpoint $slack
        } else {
            dict set cells $latest 1
        }
    }
    list [lsort [dict keys $cells]] $unexplained
}

# Cell of the latest swap among a list of cells, or nothing
proc latest_of {names} {
    global history
    set latest ""
    set latest_step 0
    foreach name $names {
        if {![dict exists $history $name]} continue
        set step [lindex [dict get $history $name] end 0]
        if {$step > $latest_step} {
            set latest $name
            set latest_step $step
        }
    }
    return $latest
}

# Revert swaps on the setup paths below the margin until both modes meet
proc settle_setup {} {
    global setup_scenes floor leakage_setup_margin leakage_slack_noise
    set reverted 0
    while {1} {
        set cells {}
        foreach {mode scene} $setup_scenes {
            lassign [latest_swaps [endpoint_paths $scene max $leakage_setup_margin]] found
            set cells [lsort -unique [concat $cells $found]]
            if {[worst_slack -max -scene $scene] < [dict get $floor $mode] - $leakage_slack_noise && ![llength $found]} {
                fail [format "%s WNS %.1f ps is below %.1f ps on paths without a swapped cell" $mode \
                    [worst_slack -max -scene $scene] [dict get $floor $mode]]
            }
        }
        if {![llength $cells]} break
        foreach name $cells {
            revert $name
            incr reverted
        }
    }
    return $reverted
}

# Swap in batches from the highest slack down
# The first pass takes SLVT cells to LVT alone, because that step saves
# about six times the leakage of an LVT to RVT step for less delay. The
# second pass takes every step.
set frozen {}
set slack_before {}
set batch 0
foreach steps {{SL {L}} {SL {R L} L {R}}} {
    foreach limit $leakage_batches {
        incr batch
        set chosen {}
        dict for {name inst} $candidates {
            if {[dict exists $frozen $name]} continue
            set from [[$inst getMaster] getName]
            set suffix [threshold $from]
            if {$suffix eq "R"} continue
            set slack [cell_slack $inst]
            if {![dict exists $slack_before $name]} {
                dict set slack_before $name $slack
            }
            if {![dict exists $steps $suffix]} continue
            foreach target [dict get $steps $suffix] {
                set to [regsub {_(SL|L|R)$} $from _$target]
                if {![dict exists $allowed "$from $to"]} continue
                if {$slack >= $limit + [dict get $leakage_step_delay $suffix,$target]} {
                    lappend chosen [list $slack $name $to]
                    break
                }
            }
        }
        set chosen [lsort -real -decreasing -index 0 [lsort -index 1 $chosen]]
        foreach entry $chosen {
            swap [lindex $entry 1] [lindex $entry 2]
        }
        set reverted [settle_setup]
        puts [format "leakage: batch %d at %d ps, %d swaps, %d reverted, WNS func %.1f ps, shift %.1f ps" \
            $batch $limit [llength $chosen] $reverted [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
    }
}

# Revert swaps on the hold paths that lost slack they need
# An endpoint that met the hold margin must still meet it, and one below
# the margin may lose nothing.
set round 0
while {1} {
    set cells {}
    set losses 0
    foreach {mode scene} $hold_scenes {
        set before [dict get $hold_before $mode]
        set short {}
        dict for {endpoint entry} [endpoint_paths $scene min $hold_margin] {
            set slack [lindex $entry 0]
            if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - 1e-3} {
                dict set short $endpoint $entry
            }
        }
        incr losses [dict size $short]
        lassign [latest_swaps $short] found unexplained
        dict for {endpoint slack} $unexplained {
            set was [expr {[dict exists $before $endpoint] ? [format "%.3f ps" [dict get $before $endpoint]] : "the margin or more"}]
            puts [format "leakage: %s hold at %s fell from %s to %.3f ps" $mode $endpoint $was $slack]
        }
        if {[dict size $unexplained]} {
            fail "[dict size $unexplained] $mode hold endpoints lost slack without a swapped cell on their paths or nets"
        }
        set cells [lsort -unique [concat $cells $found]]
    }
    if {![llength $cells]} break
    incr round
    foreach name $cells {
        revert $name
    }
    puts "leakage: hold round $round, $losses endpoints short, [llength $cells] swaps reverted"
}
if {$round} {
    set reverted [settle_setup]
    puts "leakage: $reverted more reverted for setup after the hold rounds"
}

# Hold the output ports to the margin without clock-path credit
# A chip times the block's outputs through its timing model, which cannot
# carry the credit for the clock path that an output register shares with
# the budget's reference register. Where a swap leaves an output short of
# the margin without that credit, the swap is taken back.
set ::sta_crpr_enabled 0
set outputs [get_ports -filter "direction == output" *]
set round 0
while {1} {
    set cells {}
    foreach {mode scene} $setup_scenes {
        lassign [latest_swaps [endpoint_paths $scene max $leakage_setup_margin $outputs]] found unexplained
        dict for {endpoint slack} $unexplained {
            puts [format "leakage: %s output %s has %.1f ps without clock-path credit and no swapped cell" $mode $endpoint $slack]
        }
        set cells [lsort -unique [concat $cells $found]]
    }
    if {![llength $cells]} break
    incr round
    foreach name $cells {
        revert $name
    }
    puts "leakage: output round $round, [llength $cells] swaps reverted"
}
set ::sta_crpr_enabled 1

# Settle setup again after the output rounds
# A reverted cell takes back its own input capacitance, which can slow the
# path that drives it by a fraction of a ps.
if {$round} {
    set reverted [settle_setup]
    puts "leakage: $reverted more reverted for setup after the output rounds"
}

# Check the margins once more
foreach {mode scene} $setup_scenes {
    if {[worst_slack -max -scene $scene] < [dict get $floor $mode] - $leakage_slack_noise} {
        fail [format "%s WNS %.2f ps is below %.2f ps" $mode [worst_slack -max -scene $scene] [dict get $floor $mode]]
    }
}

# Write the swaps
set swaps 0
set report [open $build_dir/leakage/swaps.txt w]
puts $report "# instance old_master new_master setup_slack_before_ps"
foreach name [lsort [dict keys $history]] {
    set from [lindex [dict get $history $name] 0 1]
    set to [[[dict get $candidates $name] getMaster] getName]
    puts $report [format "%s %s %s %.1f" $name $from $to [dict get $slack_before $name]]
    incr swaps
}
close $report
puts "leakage: $swaps cells changed threshold, listed in $build_dir/leakage/swaps.txt"

# Count the cells left below RVT by cause
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set suffix [threshold $master]
    if {$suffix ni {SL L} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set name [get_full_name [sta::db_to_sta_inst $inst]]
    if {[string match TIE* $master]} {
        set cause tie
    } elseif {[dict exists $clock_cells $name]} {
        set cause clock
    } elseif {[$inst isDoNotTouch] || [string match spare_c* $name]} {
        set cause fixed
    } elseif {[dict exists $budget_cells $name]} {
        set cause budget
    } elseif {$suffix eq "L" && ![dict exists $allowed "$master [regsub {_L$} $master _R]"]} {
        set cause barred
    } elseif {[dict exists $frozen $name]} {
        set cause reverted
    } else {
        set cause slack
    }
    dict incr left "$suffix $cause"
}
foreach suffix {SL L} {
    set causes [lmap cause {slack reverted barred clock budget fixed tie} {
        if {![dict exists $left "$suffix $cause"]} continue
        string cat [dict get $left "$suffix $cause"] " " $cause
    }]
    puts "leakage: left at [dict get {SL SLVT L LVT} $suffix], [join $causes {, }]"
}

# Write the database and DEF
write_db $build_dir/leakage/$design.odb
write_def $build_dir/leakage/$design.def

# Report before and after
set leakage_after [cell_leakage]
set counts_after [threshold_counts]
set figures_after [timing_figures]
puts [format "leakage: cell leakage at SS %.4f mW before, %.4f mW after (%.1f%% saved)" \
    [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}] [expr {100.0 * (1 - $leakage_after / $leakage_before)}]]
foreach {label counts} [list before $counts_before after $counts_after] {
    puts [format "leakage: cells %s, %d SLVT, %d LVT, %d RVT" $label {*}[lmap suffix {SL L R} {dict get $counts $suffix}]]
}
foreach mode {func shift} {
    foreach {label figures} [list before $figures_before after $figures_after] {
        lassign [dict get $figures $mode] setup near wall hold
        puts [format "leakage: %s %s, WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d endpoints within 10 ps and %d within 25 ps" \
            $mode $label $setup $hold $near $wall]
    }
}
puts "leakage: [expr {[clock seconds] - $started}] s"
