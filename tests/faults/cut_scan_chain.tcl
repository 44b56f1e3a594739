# Cut scan chain

if {![llength $argv]} {
    puts "cut_scan_chain: give the netlists to cut"
    exit 1
}

# Refuse the real build folder
# A build folder that is a link leads to the real netlists, which this
# script would damage.
foreach netlist $argv {
    if {[file type [lindex [file split $netlist] 0]] eq "link"} {
        puts "cut_scan_chain: $netlist lies behind a link to the real build, run this in a copy"
        exit 1
    }
}

# Tie the scan input of the first flop that follows another flop low
foreach netlist $argv {
    set file [open $netlist]
    set text [read $file]
    close $file
    set start 0
    set cut ""
    while {[regexp -indices -start $start {\.SI\(([^()]+)\)} $text match net]} {
        set name [string trim [string range $text {*}$net]]
        if {![string match scan_in* $name]} {
            set text [string replace $text {*}$match ".SI(1'b0)"]
            set cut $name
            break
        }
        set start [lindex $match 1]
    }
    if {$cut eq ""} {
        puts "cut_scan_chain: $netlist has no scan input to cut"
        exit 1
    }
    set file [open $netlist w]
    puts -nonewline $file $text
    close $file
    puts "cut_scan_chain: $netlist, the scan input on net $cut tied low"
}
