# Hand-off views

# Take the corner by its library tag
source [file dirname [info script]]/settings.tcl
set corner_tag [string toupper $::env(VIEW_CORNER)]
set corners [dict keys [dict filter $corner_libraries value $corner_tag]]
if {[llength $corners] != 1} {
    error "views: no corner has the library tag $corner_tag"
}
source [file dirname [info script]]/setup.tcl
# Read the released database, final unless LAYOUT_STAGE names another stage
set layout_stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]
read_db $build_dir/$layout_stage/$design.odb
set_layers
set view_dir $build_dir/views
set work_dir $view_dir/work
file mkdir $work_dir $view_dir/reports
set ::clock_tree_built 1

# Copy a written file under the project's header
# The writer's own comment lines at the top carry its version, and a
# rebuilt view must equal the committed one.
proc copy_with_header {written path header} {
    set source [open $written]
    set lines [split [read $source] \n]
    close $source
    while {[regexp {^\s*(#|/\*)} [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set target [open $path w]
    puts $target $header
    puts -nonewline $target [join $lines \n]
    close $target
    file delete $written
}

# Write the layout views once
if {![info exists ::env(VIEW_MODE)]} {

    # Take the routed wires as sign-off extracts them
    # The stage wrote them with the open extractor. ASAP7 has one set of
    # extraction rules, so one SPEF serves every corner.
    set parasitics $build_dir/$layout_stage/extract.spef
    if {![file isfile $parasitics]} {
        error "views: $parasitics is missing"
    }
    file copy -force $parasitics $view_dir/$design.spef
    puts "views: wrote $design.spef"

    # Write the netlist without taps and fill
    write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $view_dir/$design.v
    puts "views: wrote $design.v"

    # Write the abstract last, since make takes it as the mark of this session
    # Every layer in use is blocked over the whole die. The blockages of the
    # implant layers and of M8 and M9 are dropped, because M8 and M9 hold only
    # the supply straps, which are the block's supply pins and must stay open
    # to the chip grid.
    write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef
    regexp {M(\d)$} $signal_layers -> top_level
    set blocked {}
    for {set level 1} {$level <= $top_level} {incr level} {
        lappend blocked M$level
    }
    set source [open $work_dir/$design.lef]
    set lines [split [string trimright [read $source] \n] \n]
    close $source

    # Put the pins in a fixed order
    # The writer lists them in the database's order, which changes when a
    # layout is read from DEF, so two releases' abstracts would differ
    # where nothing did. Signal pins go in name order and the supplies last.
    set head {}
    set pins {}
    set tail {}
    set pin ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set pin $name
            dict set pins $pin [list $line]
        } elseif {$pin ne ""} {
            dict lappend pins $pin $line
            if {$line eq "  END $pin"} {
                set pin ""
            }
        } elseif {[dict size $pins]} {
            lappend tail $line
        } else {
            lappend head $line
        }
    }
    set supplies [lsort [lmap name [dict keys $pins] {expr {$name in {VDD VSS} ? $name : [continue]}}]]
    set signals [lsort [lmap name [dict keys $pins] {expr {$name in {VDD VSS} ? [continue] : $name}}]]
    set lines $head
    foreach name [concat $signals $supplies] {
        lappend lines {*}[dict get $pins $name]
    }
    lappend lines {*}$tail

    set target [open $work_dir/$design.lef.blocked w]
    set layer ""
    set inside 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {$words eq "OBS"} {
            set inside 1
        } elseif {$inside && [lindex $words 0] eq "END"} {
            set inside 0
        } elseif {$inside && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        }
        if {$inside && [lindex $words 0] in {LAYER RECT} && $layer ni $blocked} continue
        puts $target $line
    }
    close $target
    file delete $work_dir/$design.lef
    copy_with_header $work_dir/$design.lef.blocked $view_dir/$design.lef \
        "# $design abstract, written by make views (flow/views.tcl); do not edit"
    puts "views: wrote $design.lef, blocked on [join $blocked {, }]"
    exit
}

# Read the parasitics for this mode and corner
set mode $::env(VIEW_MODE)
set name ${design}_${mode}_[string tolower $corner_tag]
read_spef $view_dir/$design.spef

# Read the constraints without the driving cells
# The driving cell names the slow library, and the timing model would
# count its delay into every arc from the clock port.
set source [open [file dirname $::env(SDC_FILE)]/$mode.sdc]
set undriven [open $work_dir/$name.sdc w]
set driving [open $work_dir/${name}_driving.sdc w]
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* [string trim $line]]} {
        puts $driving $line
    } else {
        puts $undriven $line
    }
}
close $source
close $undriven
close $driving
read_sdc $work_dir/$name.sdc

# Write the timing model
write_timing_model -library_name $name $work_dir/$name.lib

# Report the reference arrival of each clock
# The port budgets count from the clock arrival at this register, which
# sits nearest the mean of the tree.
set report [open $view_dir/reports/$name.txt w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set reference [get_full_name [lindex [at_mean_arrival $clock_name] 3]]
    with_output_to_variable text {report_arrival -digits 3 [get_pins $reference]}
    if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "views: no rising arrival of $clock_name at $reference"
    }
    puts $report [format "clock %s mean %.3f early %.3f late %.3f reference %s" $clock_name \
        [mean_clock_arrival $clock_name] $early $late $reference]
}

# Report the slack of every port, and the arrival at every output
# An output's slack takes credit for the clock path that its register
# shares with the reference register, which the chip can't have, so the
# arrival is what a model must match.
foreach port [concat [all_inputs] [all_outputs]] {
    set figures [lmap kind {slack_max slack_min} {
        set slack [get_property $port $kind]
        expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "-"}
    }]
    if {[get_property $port direction] eq "output"} {
        with_output_to_variable text {report_arrival -digits 3 $port}
        set early {}
        set late {}
        foreach {match rise_early rise_late fall_early fall_late} \
            [regexp -all -inline {\^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
            lappend early $rise_early $fall_early
            lappend late $rise_late $fall_late
        }
        set early [lsearch -all -inline -not -exact $early ---]
        set late [lsearch -all -inline -not -exact $late ---]
        lappend figures [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : "-"}]
        lappend figures [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "-"}]
    }
    puts $report "port [get_full_name $port] [get_property $port direction] [join $figures]"
}

# Report the scheduled cells that a port path starts or ends at
# Their clocks are set apart from the tree on purpose, and a model arc
# through one would carry that offset to the port.
set scheduled_cells [get_cells [lsort -unique [lmap row [read_schedule] {
    get_full_name [[get_pins [lindex $row 0]] instance]
}]]]
set paths [concat \
    [find_timing_paths -from [all_inputs] -to $scheduled_cells -path_delay min_max -group_path_count 100 \
        -endpoint_path_count 1 -slack_max 1e9] \
    [find_timing_paths -from $scheduled_cells -to [all_outputs] -path_delay min_max -group_path_count 100 \
        -endpoint_path_count 1 -slack_max 1e9]]
set ends [lsort -unique [lmap path $paths {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}]]
foreach end $ends {
    puts $report "scheduled [join $end]"
}
close $report
puts "views: [llength $ends] port paths start or end at a scheduled cell"

# Write the constraints once, with the driving cells back in place
if {$corner_tag eq [dict get $corner_libraries $schedule_corner]} {
    read_sdc $work_dir/${name}_driving.sdc
    write_sdc $work_dir/${design}_$mode.sdc
    copy_with_header $work_dir/${design}_$mode.sdc $view_dir/${design}_$mode.sdc \
        "# $design constraints, $mode mode, written by make views (flow/views.tcl); do not edit"
    puts "views: wrote ${design}_$mode.sdc"
}

# Put the model in place last, since make takes it as the mark of this session
copy_with_header $work_dir/$name.lib $view_dir/$name.lib \
    "/* $design timing model, $mode mode at $corner_tag, written by make views (flow/views.tcl); do not edit */"
puts "views: wrote $name.lib"
