# Scan order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the flop behind a scan input, through buffers, or none for a port
proc scan_source {input} {
    set net [$input getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver getFirstInput] getNet]
    }
    return ""
}

# Count the scan pairs whose two flops hang on different clock nets
proc leaf_changes {flops} {
    set changes 0
    foreach inst $flops {
        set source [scan_source [$inst findITerm SI]]
        if {$source ne "" && [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr changes
        }
    }
    return $changes
}

# Order items of the form {x y name} by nearest neighbour from a point
proc nearest_path {items start} {
    set path {}
    lassign $start x y
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            lassign $item item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] x y name
        lappend path $name
        set items [lreplace $items $best $best]
    }
    return $path
}

# Read the ports, clocks and lengths of the stitched chains
set lengths {}
set file [open $build_dir/scan_stitch/chains.txt]
while {[gets $file line] >= 0} {
    lassign $line chain clock count
    dict lappend lengths $clock [list $chain $count]
}
close $file

# Order each clock's flops by clock net and cut them into its chains
# Every chain keeps its port and its length from the stitch.
set flops {}
set chains {}
dict for {clock entries} $lengths {
    # Group the flops by the net at their clock pins, and mark those that
    # another clock launches data into
    set groups {}
    set crossing {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
        foreach domain [get_property [sta::db_to_sta_pin [$inst findITerm D]] clock_domains] {
            if {[get_name $domain] ne $clock} {
                lappend crossing $inst
            }
        }
    }

    # Visit the nets nearest first from the southwest corner
    set centers {}
    dict for {net insts} $groups {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            lassign [location $inst] inst_x inst_y
            set x [expr {$x + $inst_x / [llength $insts]}]
            set y [expr {$y + $inst_y / [llength $insts]}]
        }
        lappend centers [list $x $y $net]
    }
    set path {}
    set here {0 0}
    foreach net [nearest_path $centers $here] {
        set points [lmap inst [dict get $groups $net] {list {*}[location $inst] $inst}]
        set ordered [nearest_path $points $here]
        lappend path {*}$ordered
        set here [location [lindex $ordered end]]
    }

    # Cut the path into the chains
    # No chain may end on a flop that captures from another clock, nor on a
    # scheduled flop, whose offset would then reach the scan output. Nor may
    # a chain start on a scheduled flop, for the same reason at the scan
    # input.
    set scheduled_flops [lmap pin $skip {sta::sta_to_db_inst [[get_pins $pin] instance]}]
    set no_end [concat $crossing $scheduled_flops]
    set total [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
    if {[llength $path] != $total} {
        error "scan_order: $clock has [llength $path] scan flops, its stitched chains $total"
    }

    # End each chain on the flop nearest its scan output
    # The output then has a short wire and meets the data outputs' budget in
    # functional mode, where it carries that flop's functional data.
    set ends {}
    foreach entry [lsort -integer -index 0 $entries] {
        set chain [lindex $entry 0]
        set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        set best ""
        set best_distance 1e9
        foreach inst $path {
            if {$inst in $no_end || $inst in [dict values $ends]} continue
            lassign [location $inst] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "scan_order: no flop can end chain $chain"
        }
        dict set ends $chain $best
        puts [format "scan_order: chain %d ends on %s, %.1f um from its scan output" $chain [$best getName] $best_distance]
    }
    set path [lmap inst $path {expr {$inst in [dict values $ends] ? [continue] : $inst}}]

    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry chain count
        set part [lrange $path 0 [expr {$count - 2}]]
        set path [lrange $path [expr {$count - 1}] end]
        lappend part [dict get $ends $chain]
        for {set first 0} {[lindex $part $first] in $scheduled_flops} {incr first} {}
        set part [concat [list [lindex $part $first]] [lreplace $part $first $first]]
        lappend chains [list $chain $clock $part]
    }
    puts "scan_order: $clock, [dict size $groups] clock nets, [llength [lsort -unique $crossing]] flops capture from another clock"
}
set pairs [expr {[llength $flops] - [llength $chains]}]
puts "scan_order: [leaf_changes $flops] of $pairs scan pairs change clock net before"

# Take the scan inputs and outputs off the stitched chains
set old_nets {}
foreach inst $flops {
    set input [$inst findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
}
foreach entry $chains {
    set port [$block findBTerm "scan_out\[[lindex $entry 0]\]"]
    lappend old_nets [[$port getNet] getName]
    $port disconnect
}

# Stitch the new chains
set report [open $build_dir/schedule/chains.txt w]
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain clock part
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $part {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    # Each scan output gets a port buffer of its own next to the last flop,
    # so that the port's net is never one with functional loads, whose
    # timing model would then count them into the port's own arcs
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    $port_buffer setLocation {*}[[lindex $part end] getLocation]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$port_buffer findITerm Y] connect $port_net
    [$block findBTerm "scan_out\[$chain\]"] connect $port_net
    set_dont_touch [sta::db_to_sta_inst $port_buffer]
    puts $report "$chain $clock [llength $part] [[lindex $part 0] getName] [[lindex $part end] getName]"
    set nets [lsort -unique [lmap flop $part {[$flop findITerm CLK] getNet}]]
    puts "scan_order: chain $chain on $clock, [llength $part] flops on [llength $nets] clock nets"
}
close $report

# Remove the buffers that served the old chains alone
set cells [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
    remove_unread [$block findNet $name]
}
puts "scan_order: [expr {$cells - [llength [$block getInsts]]}] cells removed"
puts "scan_order: [leaf_changes $flops] of $pairs scan pairs change clock net after"
