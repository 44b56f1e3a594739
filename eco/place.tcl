# Functional patch and spare cells on the released layout

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/settings.tcl
source $build_dir/eco_cone/cone.tcl
read_db $eco_start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_insts [$block getInsts]

# Center of an instance in microns
proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Add the cone to the start design
set eco_scan 1
source [file dirname [info script]]/patch.tcl

# Place each new cell at the mean of the pins it connects to
# Start cells stay where they are, and new cells follow them in a few
# sweeps.
set fixed {}
foreach inst $start_insts {
    dict set fixed $inst 1
}
set position {}
foreach inst $new_insts {
    dict set position $inst {0 0}
}
proc pin_position {iterm} {
    global fixed position
    set inst [$iterm getInst]
    if {[dict exists $fixed $inst]} {
        return [center $inst]
    }
    return [dict get $position $inst]
}
for {set sweep 0} {$sweep < 60} {incr sweep} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                lassign [pin_position $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr count
            }
        }
        if {$count} {
            dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Scan chains of the start design, flop by flop
proc scan_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_next [$output getNet]]
                }
            }
        }
    }
    return $found
}
set chain_flops {}
for {set chain 0} {$chain < $scan_chains_dp} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_next $net]
        if {[llength $next] != 1} break
        set flop [[lindex $next 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    dict set chain_flops $chain $flops
}

# Spare cell clusters
# Clusters stand on a grid over the core, moved off the macros, each with
# its own tie cell for every spare input.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_boxes {}
foreach inst $start_insts {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $eco_macro_gap}] \
            [expr {[$box yMin] / double($dbu) - $eco_macro_gap}] \
            [expr {[$box xMax] / double($dbu) + $eco_macro_gap}] \
            [expr {[$box yMax] / double($dbu) + $eco_macro_gap}]]
    }
}
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu) + $eco_macro_gap}] [expr {[$box yMax] / double($dbu)}]]
}
proc inside_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}
proc off_macros {x y} {
    global core_box
    lassign $core_box cx0 cy0 cx1 cy1
    set box [inside_macro $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate px py
        if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1 || [inside_macro $px $py] ne ""} continue
        set step [distance $candidate [list $x $y]]
        if {$best eq "" || $step < [lindex $best 0]} {
            set best [list $step $px $py]
        }
    }
    if {$best eq ""} {
        error "eco_place: no room beside the macro at $x $y"
    }
    lrange $best 1 2
}
lassign $spare_grid columns rows
lassign $core_box cx0 cy0 cx1 cy1
set spare_flops {}
set spare_count 0
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$cx0 + ($column + 0.5) * ($cx1 - $cx0) / $columns}]
        set y [expr {$cy0 + ($row + 0.5) * ($cy1 - $cy0) / $rows}]
        set here [off_macros $x $y]
        set prefix [format "spare_c%02d" $cluster]
        set tie [odb::dbInst_create $block [find_master $spare_tie] ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
        [$tie findITerm L] connect $tie_net
        lappend new_insts $tie
        dict set position $tie $here
        foreach {master count} $spare_cells {
            set kind [string tolower [lindex [split $master _] 0]]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [find_master $master] ${prefix}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                        $iterm connect $tie_net
                    }
                }
                lappend new_insts $inst
                dict set position $inst $here
                incr spare_count
                if {[[$inst getMaster] isSequential]} {
                    lappend spare_flops $inst
                }
            }
        }
        incr cluster
    }
}
puts "eco_place: $spare_count spare cells in $cluster clusters"

# Keep every new cell off the macros and their pin channels
foreach inst $new_insts {
    dict set position $inst [off_macros {*}[dict get $position $inst]]
}

# Stitch each new flop into the nearest dp_clk chain
# Every chain takes the same number, so the chains stay balanced. A new
# flop goes in ahead of a chain flop that has a flop before it, and takes
# that flop's clock net and scan enable. Flops on the skew schedule's taps
# or behind a clock gate are left alone.
set added [concat $new_flops $spare_flops]
set per_chain [expr {[llength $added] / $scan_chains_dp}]
if {$per_chain * $scan_chains_dp != [llength $added]} {
    error "eco_place: [llength $added] new flops do not share evenly over $scan_chains_dp chains"
}
# Leaf nets of the ungated dp_clk tree
# The first changed register sits on it. Its leaf net leads back through
# the tree's buffers to the root, and from there every net reached
# through buffers and inverters alone belongs to the ungated tree; the
# branches behind clock gates and the schedule's taps do not.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc is_clock_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}
set root [[[lindex $targets 0] findITerm CLK] getNet]
while {[set driver [clock_driver $root]] ne "" && [is_clock_buffer $driver]} {
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getNet]
        }
    }
}
set ungated [dict create $root 1]
set queue [list $root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} continue
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![$next isDoNotTouch] && ![dict exists $ungated $next]} {
                dict set ungated $next 1
                lappend queue $next
            }
        }
    }
}
puts "eco_place: [dict size $ungated] nets on the ungated dp_clk tree from [$root getName]"

set scheduled {}
dict for {chain flops} $chain_flops {
    foreach flop $flops {
        foreach pin {CLK SE SI} {
            if {[[[$flop findITerm $pin] getNet] isDoNotTouch]} {
                dict set scheduled $flop 1
            }
        }
        if {![dict exists $ungated [[$flop findITerm CLK] getNet]]} {
            dict set scheduled $flop 1
        }
    }
}
set pairs {}
foreach flop $added {
    set here [dict get $position $flop]
    dict for {chain flops} $chain_flops {
        set best ""
        foreach successor [lrange $flops 1 end] {
            if {[dict exists $scheduled $successor]} continue
            set step [distance $here [center $successor]]
            if {$best eq "" || $step < [lindex $best 0]} {
                set best [list $step $successor]
            }
        }
        lappend pairs [list [lindex $best 0] $flop $chain [lindex $best 1]]
    }
}
set taken {}
set chain_load {}
set stitch_lengths {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair step flop chain successor
    if {[dict exists $taken $flop]} continue
    if {[dict exists $chain_load $chain] && [dict get $chain_load $chain] >= $per_chain} continue
    set flops [dict get $chain_flops $chain]
    set used 0
    foreach other [dict values $taken] {
        if {[lindex $other 1] eq $successor} {
            set used 1
        }
    }
    if {$used} continue
    dict set taken $flop [list $chain $successor]
    dict incr chain_load $chain
    lappend stitch_lengths $step
}
foreach flop $added {
    lassign [dict get $taken $flop] chain successor
    set input [$successor findITerm SI]
    set scan_net [$input getNet]
    $input disconnect
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    $input connect [$output getNet]
    [$flop findITerm SI] connect $scan_net
    [$flop findITerm SE] connect [[$successor findITerm SE] getNet]
    [$flop findITerm CLK] connect [[$successor findITerm CLK] getNet]
    puts [format "eco_place: %s into chain %d ahead of %s, %.1f um away" [$flop getName] $chain \
        [$successor getName] [distance [dict get $position $flop] [center $successor]]]
}
puts [format "eco_place: new flops lie at most %.1f um from their chain" [tcl::mathfunc::max {*}$stitch_lengths]]

# Put the new cells down and legalize them alone
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
remove_fillers
set locked {}
set new_set {}
foreach inst $new_insts {
    dict set new_set $inst 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set channels {}
foreach box $keepouts {
    lappend channels [odb::dbBlockage_create $block {*}$box]
}
detailed_placement
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement
set moved {}
foreach inst $new_insts {
    lappend moved [distance [dict get $position $inst] [center $inst]]
}
puts [format "eco_place: %d new cells, legalized at most %.1f um from their place" [llength $new_insts] \
    [tcl::mathfunc::max {*}$moved]]

# Count the dead start cells
set dead 0
foreach net $dead_nets {
    if {[llength [$net getITerms]] == 1} {
        incr dead
    }
}
puts "eco_place: $dead data nets of the changed registers are left without a load"

# Write the nets that routing must take up
set file [open $build_dir/eco_place/nets.txt w]
set route_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set route_nets [$net getName] 1
        }
    }
}
foreach {inst data output} $targets {
    dict set route_nets [[[$inst findITerm D] getNet] getName] 1
}
foreach flop $added {
    lassign [dict get $taken $flop] chain successor
    dict set route_nets [[[$flop findITerm SI] getNet] getName] 1
}
puts $file [join [dict keys $route_nets] \n]
close $file
puts "eco_place: [dict size $route_nets] nets to route"

write_db $build_dir/eco_place/$design.odb
