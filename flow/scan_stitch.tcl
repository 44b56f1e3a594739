# Scan stitching

source [file dirname [info script]]/setup.tcl
read_db $build_dir/global_place/$design.odb
read_sdc $::env(SDC_FILE)
set_layers
set block [ord::get_db_block]

# Find the clock port behind a clock net
# The walk goes back through buffers, inverters, clock gates and the clock
# muxes, and takes the functional clock among the ports that it meets.
set clock_ports {dp_clk obs_clk reg_clk}
set clock_cache {}
proc clock_source {net} {
    global clock_ports clock_cache
    if {[dict exists $clock_cache [$net getName]]} {
        return [dict get $clock_cache [$net getName]]
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
                lappend found [clock_source [$input getNet]]
            }
        }
    }
    set source ""
    foreach port [concat {*}$found] {
        if {$port in $clock_ports} {
            set source $port
            break
        }
    }
    dict set clock_cache [$net getName] $source
    return $source
}

# Find the flops in the fan-in of a pin, a few gates deep
proc fanin_flops {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set flops {}
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[regexp {^(S?DFF|SDF)} [[$driver getMaster] getName]]} {
            lappend flops $driver
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend flops {*}[fanin_flops $input [expr {$depth - 1}]]
            }
        }
    }
    return $flops
}

# Sort the scan flops by clock domain
set domains {}
set crossing_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan_stitch: no functional clock reaches [$inst getName]"
    }
    dict lappend domains $domain $inst
}
# Mark the flops that capture from another clock, such as the first stage
# of a synchronizer, so that no chain ends on one.
foreach inst [concat {*}[dict values $domains]] {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    foreach source [fanin_flops [$inst findITerm D] 3] {
        if {[clock_source [[$source findITerm CLK] getNet]] ne $domain} {
            lappend crossing_flops [$inst getName]
            break
        }
    }
}
puts "scan_stitch: [llength $crossing_flops] flops capture from another clock"

# Order flops along lanes from south to north, alternating east and west
proc serpentine {insts} {
    set lane_height 2.7
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set lane [expr {int($y / $lane_height)}]
        set along [expr {$lane % 2 ? -$x : $x}]
        lappend keyed [list $lane $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# Split a list into parts of nearly equal size
proc split_even {items parts} {
    set result {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set from [expr {$part * $count / $parts}]
        set to [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $from $to]
    }
    return $result
}

# Form the chains by location
# The flops of each tree are cut into columns from west to east, one chain
# each. The schedule stage orders them again by clock net and keeps these
# lengths.
proc columns {insts parts} {
    set by_x [lmap entry [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
    lmap column [split_even $by_x $parts] {serpentine $column}
}
set chains {}
foreach {domain parts} [list dp_clk $scan_chains_dp obs_clk $scan_chains_obs reg_clk 1] {
    foreach column [columns [dict get $domains $domain] $parts] {
        lappend chains [list $domain $column]
    }
}

# Stitch each chain from its scan input to its scan output
# No chain may end on a flop that captures from another clock, such as a
# synchronizer's first stage, so the last flop that does not is moved to
# the end. The scan flop has only QN, so each stage inverts the data.
set report [open $build_dir/scan_stitch/chains.txt w]
set chain 0
foreach entry $chains {
    lassign $entry domain flops
    set count [llength $flops]
    for {set last [expr {$count - 1}]} {[[lindex $flops $last] getName] in $crossing_flops} {incr last -1} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_output getNet]
    $scan_output disconnect
    remove_unread $tied
    $scan_output connect $net
    puts $report "$chain $domain $count [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "scan_stitch: chain $chain on $domain, $count flops"
    incr chain
}
close $report

report_stage scan_stitch
write_db $build_dir/scan_stitch/$design.odb
write_def $build_dir/scan_stitch/$design.def
write_verilog -remove_cells [list $tap_cell] $build_dir/scan_stitch/$design.v
