# Output registers' distance to their pins

source $::env(FLOW_DIR)/setup.tcl
set report output_distance

proc fail {message} {
    puts "output_distance: FAIL, $message"
    exit 1
}

# Read the database of the report stage
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    fail "$database is missing"
}
puts "output_distance: reading the $stage database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the register behind an output, through buffers and inverters
proc driving_register {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return ""
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Measure each output of the groups
set groups {out_band0* out_band1* scan_out* obs_out*}
set lines {}
set chain_lines {}
foreach group $groups {
    set distances {}
    set worst ""
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $group $name] || [$bterm getIoType] ne "OUTPUT"} continue
        set register [driving_register $bterm]
        if {$register eq ""} {
            fail "no register drives $name"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lassign [location $register] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        lappend distances $distance
        if {$worst eq "" || $distance > [lindex $worst 0]} {
            set worst [list $distance $name [$register getName]]
        }
        if {$group eq "scan_out*"} {
            lappend chain_lines [format "%-14s %8.1f  %s" $name $distance [$register getName]]
        }
    }
    if {![llength $distances]} {
        fail "no output matches $group"
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    lappend lines [format "%-12s %6d %9.1f %9.1f  %s from %s" $group [llength $distances] $mean [lindex $worst 0] \
        [lindex $worst 1] [lindex $worst 2]]
}

# Write the report
set text [list "# Manhattan distance from each output's register to its pin, $stage database, in um" \
    [format "%-12s %6s %9s %9s  %s" outputs count mean worst "worst output"] {*}$lines "" \
    [format "%-14s %8s  %s" "scan output" distance "last flop of the chain"] {*}[lsort -dictionary $chain_lines]]
set out_file [expr {[info exists ::env(DISTANCE_REPORT)] ? $::env(DISTANCE_REPORT) : "$build_dir/reports/output_distance_$stage.txt"}]
file mkdir [file dirname $out_file]
set output [open $out_file w]
puts $output [join $text \n]
close $output
puts [join $text \n]
puts "output_distance: wrote $out_file"
puts "output_distance: PASS"
