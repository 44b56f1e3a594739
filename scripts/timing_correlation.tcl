# Endpoint slacks for correlation

set report timing_correlation
set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../tools/report.tcl

proc fail {message} {
    puts "$::report: FAIL, $message"
    exit 1
}

# Take the parasitics source and the output file
# CORRELATION_PARASITICS is "router" for the router's own extraction, or
# the path of a SPEF file of the same layout.
foreach name {CORRELATION_PARASITICS CORRELATION_TSV} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set parasitics [string trim $::env(CORRELATION_PARASITICS)]
set output $::env(CORRELATION_TSV)
if {$parasitics ne "router" && ![file isfile $parasitics]} {
    fail "CORRELATION_PARASITICS is neither router nor a SPEF file: $parasitics"
}

# Read the database of the report stage
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    fail "$database is missing"
}
puts "$report: reading $database"
read_db $database
set_layers
set block [ord::get_db_block]

# Pin name as the netlist spells it
proc plain_name {name} {
    string map {\\ ""} $name
}

# Check that the layout is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    fail "the $stage database has no routed wires"
}

# Put the parasitics in place
# They must be in place before the constraints are read, because the port
# budgets count from the registers' mean clock arrival on these wires.
if {$parasitics eq "router"} {
    set_extraction_rules $platform_dir/rcx_patterns.rules
    puts "$report: extracting the routed wires"
    extract_routed_wires
} else {
    puts "$report: reading $parasitics"
    read_spef $parasitics
}

# Check that every driver of a load has parasitics
# A SPEF of another layout leaves nets bare, and the timer would then time
# their pins alone without an error. Spare cells and unused outputs drive
# nets without a load, which no extraction annotates.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "cannot read the parasitic annotation report: [string range [string trim $text] 0 200]"
}
set bare {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [[$block findBTerm [plain_name $name]] getNet]
    } else {
        fail "the annotation report names '$name', which is neither a pin nor a port"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare $name
    }
}
puts "$report: $listed drivers without parasitics and $partial with them in part, [llength $bare] of them with a load"
if {[llength $bare]} {
    fail "[llength $bare] drivers with a load lack parasitics in whole or in part, such as [lindex $bare 0]"
}

# Read the constraints as sign-off reads them, with no extra input margin
unset -nocomplain ::input_hold_extra
set ::clock_tree_built 1
set sdc_dir [file dirname $::env(SDC_FILE)]

# Worst slack of every endpoint, with the startpoint of its path
proc endpoint_slacks {side scene} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "a path at $scene has a slack of '$slack'"
        }
        set endpoint [plain_name [get_full_name [get_property $path endpoint]]]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack [plain_name [get_full_name [get_property $path startpoint]]]]
        }
    }
    return $worst
}

# Time both modes at both corners
set rows {}
foreach mode {func shift} {
    if {$mode eq "func"} {
        puts "$report: reading $sdc_dir/func.sdc"
        read_sdc $sdc_dir/func.sdc
    } else {
        puts "$report: reading $sdc_dir/shift.sdc"
        read_mode shift $sdc_dir/shift.sdc
    }
    foreach {check side scene} {setup max slow hold min fast} {
        set slacks [endpoint_slacks $side $scene]
        if {![dict size $slacks]} {
            fail "no $check endpoint in $mode mode at $scene"
        }
        set ranked [lsort -real -index 1 [lmap {endpoint worst} $slacks {list $endpoint {*}$worst}]]
        lassign [lindex $ranked 0] endpoint slack start
        puts [format "%s: %s %s at %s, %d endpoints, worst %+.2f ps at %s" $report $mode $check $scene \
            [llength $ranked] $slack $endpoint]
        foreach row $ranked {
            lassign $row endpoint slack start
            lappend rows [join [list $mode $check $endpoint [format %.4f $slack] $start] \t]
        }
    }
}

# Write the table whole or not at all
file mkdir [file dirname $output]
set file [open $output.new w]
puts $file [join {mode check endpoint slack_ps startpoint} \t]
puts $file [join $rows \n]
close $file
file rename -force $output.new $output
puts "$report: wrote [llength $rows] endpoints to $output"
puts "$report: PASS"
