# Report setup

source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../tools/report.tcl

# Stop with a failure line
proc fail {message} {
    puts "$::report: FAIL, $message"
    exit 1
}

# Check the run and commit of a committed report
set document [expr {[info exists ::env(REPORT_DOC)] ? $::env(REPORT_DOC) : ""}]
if {$document ne ""} {
    foreach name {REPORT_RUN REPORT_COMMIT} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            fail "$name is not set, and $document must name the run and commit that it comes from"
        }
    }
}
set run [expr {[info exists ::env(REPORT_RUN)] ? [string trim $::env(REPORT_RUN)] : ""}]
set commit [expr {[info exists ::env(REPORT_COMMIT)] ? [string trim $::env(REPORT_COMMIT)] : ""}]

# Take another schedule file if one is given
if {[info exists ::env(SCHEDULE_FILE)] && $::env(SCHEDULE_FILE) ne ""} {
    set schedule_file $::env(SCHEDULE_FILE)
}

# Read the database of the report stage
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    fail "$database is missing"
}
puts "$report: reading the $stage database"
read_db $database
set_layers
set_extraction_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Time the routed wires, or the placed ones before routing
# Routed wires are read from the stage's parasitics file, which the open
# extractor wrote as sign-off extracts them. A committed report must rest
# on extracted wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics $build_dir/$stage/extract.spef
    if {![file isfile $parasitics]} {
        fail "$parasitics is missing, and the routed $stage database must be timed on it"
    }
    puts "$report: reading $parasitics"
    read_spef $parasitics
} elseif {$document ne ""} {
    fail "the $stage database has no routed wires, and $document needs extracted parasitics"
} else {
    puts "$report: estimating the placed wires"
    estimate_parasitics -placement
}
set wires [expr {$routed ? "parasitics extracted as sign-off extracts them" : "placement-estimated wires"}]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Register clock pins of a clock outside the schedule
# The timer gives is_macro as 0 for the register file macros, so
# register_clock_pins keeps their rclk pins. The macros are dropped here
# by their master instead.
proc unscheduled_pins {clock skip} {
    lmap pin [register_clock_pins $clock $skip] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set pin
    }
}

# Arrivals of a clock at SS over its unscheduled registers
# Returns {count min mean max}, or nothing where the clock has no built
# tree or reaches none of them.
proc tree_arrivals {clock skip} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        return {}
    }
    set arrivals {}
    foreach pin [unscheduled_pins $clock $skip] {
        set arrival [clock_arrival $pin $clock slow]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return {}
    }
    set arrivals [lsort -real $arrivals]
    list [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [lindex $arrivals end]
}

# Lines of a reStructuredText simple table
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {string cat %- $width s}] "  "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return $lines
}

# Name of a database object as the netlist spells it
proc plain_name {name} {
    string map {\\ ""} $name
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

# Write a report to the build folder, and to the document if one is named
# The document is written whole or not at all.
proc write_report {file lines} {
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
    puts "$::report: wrote $file"
    if {$::document ne ""} {
        set output [open $::document.new w]
        puts $output [join $lines \n]
        close $output
        file rename -force $::document.new $::document
        puts "$::report: wrote $::document"
    }
}

# Title lines of a generated report
proc generated_header {title} {
    global report stage
    list \
        ".. Generated by scripts/$report.tcl from the $stage database. Do not edit." \
        ".. Write it again with make report-docs REPORT_RUN=NAME after a run." \
        "" \
        $title \
        [string repeat = [string length $title]] \
        ""
}

# Run, commit and wires of the report, for its first paragraph
source constraints/grade.tcl
set grade_text [format "%s (dp_clk period %s ps)" [dict get {1228 "the 1228.8 MHz grade" 1474 "the 1474.56 MHz grade" k4 "the four-kernel derivative"} $grade] $dp_period]
proc provenance {} {
    global run commit stage wires grade_text
    set run_text [expr {$run ne "" ? "run ``$run``" : "a run that was not named"}]
    set commit_text [expr {$commit ne "" ? "commit ``$commit``" : "a commit that was not named"}]
    return "It comes from $run_text at $commit_text for $grade_text, read from the $stage database with $wires."
}
