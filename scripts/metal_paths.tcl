# Paths through the spare cells of a metal-only change

set report metal_paths
set corners {slow fast}
source [file dirname [info script]]/report_setup.tcl

# Spares that the change takes, and the registers whose D pins it drives
if {![info exists ::env(SPARE_MAP)] || $::env(SPARE_MAP) eq ""} {
    fail "SPARE_MAP names no map of the change"
}
set spares {}
set file [open $::env(SPARE_MAP)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*\S+\s+c[0-9]+\s+(spare_\S+)} $line -> name]} {
        lappend spares $name
    }
}
close $file
set endpoints {}
set outputs {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "the $stage database has no spare $name"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [get_full_name [timer_instance $inst]]/[[$iterm getMTerm] getName]]
        lappend outputs $pin
    }
}
set endpoints [lsearch -all -inline -glob [lmap pin [get_fanout -from $outputs -endpoints_only -flat] {get_full_name $pin}] */D]
set endpoints [get_pins $endpoints]
if {![llength $spares] || ![llength $endpoints]} {
    fail "the map takes [llength $spares] spares that reach [llength $endpoints] register inputs"
}
puts "metal_paths: [llength $spares] spares, [llength $endpoints] register inputs, $wires"

# Worst paths of one mode
proc report_mode {mode} {
    global endpoints outputs
    foreach {kind corner} {max slow min fast} {
        set label [expr {$kind eq "max" ? "setup" : "hold"}]
        set at [expr {$corner eq "slow" ? "SS" : "FF"}]
        foreach path [find_timing_paths -to $endpoints -path_delay $kind -corner $corner -group_path_count 8 -endpoint_path_count 1] {
            lassign [path_figures $path] slack from to
            puts [format "metal_paths: %s %s at %s, %+.1f ps from %s to %s" $mode $label $at $slack $from $to]
        }
        set path [lindex [find_timing_paths -through $outputs -path_delay $kind -corner $corner] 0]
        if {$path eq ""} {
            fail "no $label path at $at runs through the spares in $mode mode"
        }
        lassign [path_figures $path] slack from to
        puts [format "metal_paths: %s %s at %s through the spares, worst %+.1f ps from %s to %s" $mode $label $at $slack $from $to]
    }
}
report_mode func
read_mode shift [file dirname $::env(SDC_FILE)]/shift.sdc
report_mode shift
puts "metal_paths: PASS"
