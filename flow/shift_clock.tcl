# Shift-mode clock balance

set corners {slow typical fast}
source [file dirname [info script]]/setup.tcl
read_db $build_dir/cts/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC_FILE)]/shift.sdc

# Clock pins of the registers behind a mux
# The walk follows buffers, inverters and clock gates from the mux output
# and stops at flops. Macros and the clock gates' own pins are left out,
# as in the port budgets' mean.
proc tree_register_pins {mux} {
    set pins {}
    set queue [list [[$mux findITerm Y] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

# Nets of scan_clk from its port through buffers
proc scan_clock_nets {} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $nets
}

# The clock mux of a functional clock: the one cell behind its port, past
# the buffers that the tree builder put on the short wire to it
proc clock_mux {clock} {
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {$inst ni $found} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        error "shift_clock: $clock reaches [llength $found] cells past its buffers, not one clock mux"
    }
    return [lindex $found 0]
}

# Mean scan_clk arrival over pins at each corner
proc shift_means {pins} {
    lmap corner {slow typical fast} {mean_arrival $pins scan_clk $corner}
}

# The mux's pins on scan_clk
proc scan_pins {mux} {
    set nets [scan_clock_nets]
    set pins [lmap iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ni $nets} continue
        sta::db_to_sta_pin $iterm
    }]
    if {![llength $pins]} {
        error "shift_clock: the mux [$mux getName] has no scan_clk pin"
    }
    return $pins
}

# Keep a chain as built
proc keep_chain {feed chain} {
    set_dont_touch [sta::db_to_sta_net $feed]
    foreach inst $chain {
        set_dont_touch [sta::db_to_sta_inst $inst]
        set_dont_touch [sta::db_to_sta_net [[$inst findITerm Y] getNet]]
    }
}

# Set a chain to a list of masters, adding or taking out buffers next to
# the mux
proc set_chain {chain masters scan_pins clock place} {
    while {[llength $chain] < [llength $masters]} {
        set buffer [insert_buffer -load_pins $scan_pins -buffer_cell [lindex $masters end] -location $place \
            -buffer_name shift_balance_$clock -net_name shift_balance_$clock]
        lappend chain [sta::sta_to_db_inst $buffer]
    }
    while {[llength $chain] > [llength $masters]} {
        set tail [lindex $chain end]
        set input_net [[$tail findITerm A] getNet]
        set output_net [[$tail findITerm Y] getNet]
        foreach pin $scan_pins {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $tail
        odb::dbNet_destroy $output_net
        set chain [lrange $chain 0 end-1]
    }
    foreach inst $chain master $masters {
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    estimate_parasitics -placement
    return $chain
}

# Drive the reference mux from a buffer of its own
# scan_clk reaches the dp_clk mux over a long wire, and its slow edge
# there opens the gap between the mux's fastest and slowest input arc to
# about 50 ps at FF, which early and late timing each take. A buffer next
# to the mux gives it a sharp edge, as the chains give the other muxes.
set mux [clock_mux $shift_balance_reference]
set pins [scan_pins $mux]
set feed [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
unset_dont_touch [sta::db_to_sta_net $feed]
keep_chain $feed [set_chain {} [list $shift_balance_buffer] $pins $shift_balance_reference [location $mux]]

# Measure the reference tree
set reference_pins [tree_register_pins [clock_mux $shift_balance_reference]]
set targets [shift_means $reference_pins]
puts [format "shift_clock: %s mean arrival %.1f, %.1f, %.1f ps at SS, TT, FF over %d registers" \
    $shift_balance_reference {*}$targets [llength $reference_pins]]

# Largest error of a tree's means against the reference, over the corners
proc worst_error {means} {
    global targets
    set worst 0.0
    foreach mean $means target $targets {
        if {abs($mean - $target) > abs($worst)} {
            set worst [expr {$mean - $target}]
        }
    }
    return $worst
}

# Build each balance chain
# The chain stands ahead of the mux's scan_clk pins, next to the mux.
# Buffers go in one at a time while each one lowers the worst error over
# the three corners. The sizes are tuned once the chains are placed.
set chains {}
foreach clock $shift_balance_clocks {
    set mux [clock_mux $clock]
    set scan_pins [scan_pins $mux]
    set pins [tree_register_pins $mux]
    set means [shift_means $pins]
    puts [format "shift_clock: %s mean arrival %.1f, %.1f, %.1f ps at SS, TT, FF over %d registers before" \
        $clock {*}$means [llength $pins]]
    set place [location $mux]
    set feed [[sta::sta_to_db_pin [lindex $scan_pins 0]] getNet]
    unset_dont_touch [sta::db_to_sta_net $feed]
    set worst [expr {abs([worst_error $means])}]
    set chain {}
    while 1 {
        if {[llength $chain] >= 40} {
            error "shift_clock: 40 buffers do not bring $clock to $shift_balance_reference"
        }
        set masters [concat [lmap inst $chain {[$inst getMaster] getName}] [list $shift_balance_buffer]]
        set chain [set_chain $chain $masters $scan_pins $clock $place]
        set error [expr {abs([worst_error [shift_means $pins]])}]
        # The first buffer stays, for the mux's sharp edge, even where it
        # speeds the tree up a little on a long wire.
        if {$error >= $worst && [llength $chain] > 1} {
            set chain [set_chain $chain [lrange $masters 0 end-1] $scan_pins $clock $place]
            break
        }
        set worst $error
    }
    dict set chains $clock [list $chain $pins $feed $scan_pins $place]
    puts [format "shift_clock: %s %d buffers, worst error %.1f ps before placement" $clock [llength $chain] $worst]
}
detailed_placement
estimate_parasitics -placement
set targets [shift_means $reference_pins]

# Tune the chains
# Placement moves the reference a few ps, so each chain is tuned again
# against the placed reference. Each pass tries every size on every
# buffer, one buffer more and one less, and keeps the one change that
# lowers the worst error over the corners most, until none does.
proc chain_error {chain masters scan_pins clock place pins} {
    set chain [set_chain $chain $masters $scan_pins $clock $place]
    list [expr {abs([worst_error [shift_means $pins]])}] $chain
}
dict for {clock entry} $chains {
    lassign $entry chain pins feed scan_pins place
    unset_dont_touch [sta::db_to_sta_net $feed]
    set masters [lmap inst $chain {[$inst getMaster] getName}]
    set worst [expr {abs([worst_error [shift_means $pins]])}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set trials {}
        for {set index 0} {$index < [llength $masters]} {incr index} {
            foreach size $shift_balance_sizes {
                if {$size ne [lindex $masters $index]} {
                    lappend trials [lreplace $masters $index $index $size]
                }
            }
        }
        lappend trials [concat $masters [list $shift_balance_buffer]]
        if {[llength $masters] > 1} {
            lappend trials [lrange $masters 0 end-1]
        }
        set best {}
        foreach trial $trials {
            lassign [chain_error $chain $trial $scan_pins $clock $place $pins] error chain
            if {$error < $worst - 0.05 && (![llength $best] || $error < [lindex $best 0])} {
                set best [list $error $trial]
            }
        }
        if {![llength $best]} break
        lassign $best worst masters
    }
    set chain [set_chain $chain $masters $scan_pins $clock $place]
    estimate_parasitics -placement
    set means [shift_means $pins]
    set masters [lmap inst $chain {[$inst getMaster] getName}]
    set kinds [join [lmap size [lsort -unique $masters] {format "%d %s" [llength [lsearch -all $masters $size]] $size}] ", "]
    puts [format "shift_clock: %s %d buffers (%s), mean arrival %.1f, %.1f, %.1f ps, off by %+.1f, %+.1f, %+.1f ps" \
        $clock [llength $chain] $kinds {*}$means {*}[lmap mean $means target $targets {expr {$mean - $target}}]]

    keep_chain $feed $chain
}

detailed_placement
check_placement
estimate_parasitics -placement
foreach clock [concat $shift_balance_reference $shift_balance_clocks] {
    set pins [tree_register_pins [clock_mux $clock]]
    puts [format "shift_clock: %s mean arrival %.1f, %.1f, %.1f ps at SS, TT, FF, placed" $clock {*}[shift_means $pins]]
}
write_db $build_dir/shift_clock/$design.odb
