# Skew schedule from placed timing

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../tools/report.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail_place"}]
puts "derive_schedule: reading the $stage database"
read_db $build_dir/$stage/$design.odb
read_sdc $::env(SDC_FILE)
set_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# The offset at FF is taken as half of that at SS, and the clock paths
# that launch and capture share little, so 10 ps of derate is held back.
set derate_reserve 10.0
set fast_share 0.5
# Setup into a macro keeps a tenth of the period for the tree and routing.
set setup_reserve 80.0
# An early branch from the clock mux reaches the macros about this far
# ahead of the mean register arrival at SS, as built and extracted.
set tree_reach 90.0

# Worst slack in ps of the paths that a filter keeps
proc worst_path_slack {filter args} {
    foreach path [find_timing_paths {*}$args -group_path_count 5000 -endpoint_path_count 20 -sort_by_slack] {
        lassign [path_figures $path] slack from to
        if {[apply $filter $from $to]} {
            return [list $slack $from $to]
        }
    }
    return [list 1e9 {} {}]
}
set any {{from to} {return 1}}

# Round down to 5 ps
proc step {value} {
    expr {5 * int(floor($value / 5.0))}
}

# Derive each macro's offset
# Both ports of a macro share one offset and one tap. It is the hold
# floor at FF or more, and as early as setup into the ports and the reach
# of the tree allow.
set rows {}
set offsets {}
set macros [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    get_full_name [sta::find_instance [$inst getName]]
}]]
puts [format "%-52s %8s %8s %8s %8s %8s %8s %8s %7s %7s %7s %6s" macro read_ss write_ss out_ss sum read_ff write_ff out_ff floor ceiling hold_cap offset]
foreach macro $macros {
    set reads [get_pins -quiet "$macro/r*" -filter "direction == input"]
    set writes [get_pins -quiet "$macro/w*" -filter "direction == input"]
    set reads [lmap pin $reads {if {[sta::is_clock $pin] || [string match *clk [get_name $pin]]} continue; set pin}]
    set writes [lmap pin $writes {if {[string match *clk [get_name $pin]]} continue; set pin}]
    set outputs [get_pins "$macro/*" -filter "direction == output"]
    set read_setup [lindex [worst_path_slack $any -to $reads -path_delay max -scenes slow] 0]
    set write_setup [lindex [worst_path_slack $any -to $writes -path_delay max -scenes slow] 0]
    set out_setup [lindex [worst_path_slack $any -from $outputs -path_delay max -scenes slow] 0]
    set read_hold [lindex [worst_path_slack $any -to $reads -path_delay min -scenes fast] 0]
    set write_hold [lindex [worst_path_slack $any -to $writes -path_delay min -scenes fast] 0]
    set out_hold [lindex [worst_path_slack $any -from $outputs -path_delay min -scenes fast] 0]
    set floor [expr {($derate_reserve - min($read_hold, $write_hold)) / $fast_share + $schedule_tolerance}]
    set ceiling [expr {min($read_setup, $write_setup) - $setup_reserve}]
    set offset [step [expr {min($ceiling, $tree_reach)}]]
    # Hold comes first where setup at placement allows less than the floor.
    # The write ports' controls then run through the placer's buffer tree,
    # which the repair after the clock tree shortens, while hold into the
    # read ports needs the clock early.
    set setup_note ""
    if {$offset < $floor && $floor <= $tree_reach} {
        set offset [expr {5 * int(ceil($floor / 5.0))}]
        set setup_note ", under the [format %.0f $setup_reserve] ps reserve, which repair after the tree must restore"
    }
    # The sum of the two sides is the same at every offset, and hold out
    # of the macro at FF caps how early it may be clocked.
    set sides [expr {min($read_setup, $write_setup) + $out_setup}]
    set hold_cap [expr {($out_hold - $derate_reserve) / $fast_share - $schedule_tolerance}]
    puts [format "%-52s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f %6d" $macro $read_setup $write_setup $out_setup $sides $read_hold $write_hold $out_hold $floor $ceiling $hold_cap -$offset]
    if {$offset < $floor} {
        error "derive_schedule: $macro needs $floor ps for hold, and setup allows $ceiling ps"
    }
    dict set offsets $macro $offset
    set reason [format "early for hold at FF (floor %.0f ps) and read time (out of the macro %+.0f ps); setup into the ports keeps %.0f ps%s" \
        $floor $out_setup [expr {min($read_setup, $write_setup) - $offset}] $setup_note]
    foreach clock_pin {rclk wclk} {
        lappend rows [list "$macro/$clock_pin" dp_clk -$offset $reason]
    }
}

# Derive each band's loop offset
# The loop registers balance setup into the loop against setup out of it,
# where the macros' offsets already count, and are clocked no later than
# hold into the loop at FF allows.
set loop_names [lmap cell [get_cells $loop_registers] {get_full_name $cell}]
set bands [lsort -unique [lmap name $loop_names {regexp -inline {u_band\d+} $name}]]
puts [format "%-52s %8s %8s %8s %8s %6s" loop into_ss out_ss into_ff cap offset]
foreach band $bands {
    set pattern [string map [list u_band* $band] $loop_registers]
    set cells [get_cells $pattern]
    set names [lmap cell $cells {get_full_name $cell}]
    set outside [list {from to} "expr {!(\$from in {$names} && \$to in {$names})}"]
    set into_setup [lindex [worst_path_slack $outside -to $cells -path_delay max -scenes slow] 0]
    lassign [worst_path_slack $outside -from $cells -path_delay max -scenes slow] out_setup from to
    set into_hold [lindex [worst_path_slack $outside -to $cells -path_delay min -scenes fast] 0]
    if {[dict exists $offsets $to]} {
        set out_setup [expr {$out_setup - [dict get $offsets $to]}]
    }
    set balance [expr {($out_setup - $into_setup) / 2}]
    set cap [expr {($into_hold - $derate_reserve) / $fast_share - $schedule_tolerance}]
    set offset [step [expr {max(0.0, min($balance, $cap))}]]
    puts [format "%-52s %8.1f %8.1f %8.1f %8.1f %6d" $band $into_setup $out_setup $into_hold $cap $offset]
    if {$offset > 0} {
        set reason [format "late to balance setup into the loop (%.0f ps) against out of it (%.0f ps) as far as hold into the loop at FF (%.0f ps) allows" \
            $into_setup $out_setup $into_hold]
    } else {
        set reason [format "at the mean because hold into the loop at FF (%.0f ps) leaves no room for a late offset (setup into the loop %.0f ps and out of it %.0f ps)" \
            $into_hold $into_setup $out_setup]
    }
    lappend rows [list "$pattern/CLK" dp_clk $offset $reason]
}

# Write the schedule
set file [open $build_dir/$stage/schedule.csv w]
puts $file "pin,clock,offset_ps,reason"
foreach row $rows {
    puts $file [join $row ,]
}
close $file
puts "derive_schedule: wrote $build_dir/$stage/schedule.csv"
