# Global placement

source [file dirname [info script]]/setup.tcl
read_db $build_dir/scan_swap/$design.odb
read_sdc $::env(SDC_FILE)
set_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the span of the table columns and their channels
set table_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    $inst getBBox
}]
set x0 [tcl::mathfunc::min {*}[lmap box $table_boxes {$box xMin}]]
set columns [lsort -integer -unique [lmap box $table_boxes {$box xMin}]]
set x1 [expr {[lindex $columns end] + [lindex $columns end] - [lindex $columns end-1]}]
set south_edge [tcl::mathfunc::min {*}[lmap box $table_boxes {$box yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $table_boxes {$box yMax}]]
set core [$block getCoreArea]

# Keep the capture stages in the strips along the south and north edges
# The first stage takes the bus from the south pins and the second drives
# the north pins. Between them the bus crosses the die over the tables.
proc capture_flops {pattern direction} {
    set flops {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set ahead [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$ahead} continue
                if {[regexp {^(S?DFF|SDF)} $master]} {
                    lappend flops $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return $flops
}
set strips [list \
    capture_first {obs_in* forward} [list $x0 [$core yMin] $x1 $south_edge] \
    capture_second {obs_out* backward} [list $x0 $north_edge $x1 [$core yMax]] \
]
foreach {name walk box} $strips {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set flops [capture_flops {*}$walk]
    foreach flop $flops {
        $group addInst $flop
    }
    puts "global_place: [llength $flops] capture flops in $name"
}

# Keep each band's kernel between its tables and its output pins
# The kernel takes the gains from the tables' east edges and drives the
# out_bandN pins on the east edge. Its registers and the logic in front of
# them go in a region against the east edge, sized for the region density. The band's saturation flag in the
# register bank and the last gates of its set term join them, beside the
# comparator that sets it, and the flag's read path to the register bank
# takes the distance instead. The placer closes a region to every other
# cell, and repair and clock buffers join none, so the regions guide
# global placement only and are removed after it.
proc fanin_gates {iterm depth} {
    set gates {}
    set nets [list [$iterm getNet] $depth]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net level]
        if {$net eq "NULL" || $level == 0} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            lappend gates $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet] [expr {$level - 1}]
                }
            }
        }
    }
    return $gates
}
set kernel_regions {}
for {set band 0} {$band < 2} {incr band} {
    # Find the band's kernel registers and their saturation flag
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match [format $kernel_region_pattern $band] [string map {\\ {}} [$inst getName]]]} {
            lappend registers $inst
        }
    }
    set flags [lmap inst [$block getInsts] {
        expr {[string match [format $saturation_flag_pattern $band] [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
    }]
    if {![llength $registers] || [llength $flags] != 1} {
        error "global_place: band $band has [llength $registers] kernel registers and [llength $flags] saturation flags"
    }
    set flag [lindex $flags 0]

    # Add the logic in front of the registers, up to the registers before
    set members [dict create]
    foreach inst $registers {
        dict set members $inst 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach gate [fanin_gates $iterm 1000] {
                dict set members $gate 1
            }
        }
    }
    set set_gates [fanin_gates [$flag findITerm D] $saturation_set_depth]
    dict set members $flag 1
    foreach gate $set_gates {
        dict set members $gate 1
    }
    set area 0
    foreach inst [dict keys $members] {
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }

    # Size the region against the east edge, level with the band's tables
    # Where the room east of the last table falls short of that width by
    # more than a tenth, as with four columns, the region takes the band's
    # side of the core from the centerline instead and starts no further
    # west than the end of the last column's channel, so that the last
    # table keeps its interpolation.
    set boxes [lmap inst [$block getInsts] {
        if {![string match "u_band$band.g_kernel*.u_macro" [$inst getName]]} continue
        $inst getBBox
    }]
    set south [expr {max([$core yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]])}]
    set north [expr {min([$core yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]])}]
    set width [expr {round($area / ($north - $south) / $kernel_region_density)}]
    set east_of_tables [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + round($macro_pin_keepout * $dbu)}]
    set west [expr {max([$core xMax] - $width, $east_of_tables)}]
    set extent "level with the tables"
    if {$width > 1.1 * ([$core xMax] - $east_of_tables)} {
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        set south [expr {$band == 0 ? $middle : [$core yMin]}]
        set north [expr {$band == 0 ? [$core yMax] : $middle}]
        set width [expr {round($area / ($north - $south) / $kernel_region_density)}]
        set west [expr {max([$core xMax] - $width, $x1)}]
        set extent "on the band's side of the centerline"
    }
    set box [list $west $south [$core xMax] $north]
    set region [odb::dbRegion_create $block kernel_band$band]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region kernel_band$band]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    lappend kernel_regions $region $group
    puts [format "global_place: band %d kernel region %.1f %.1f %.1f %.1f um %s, %d registers and %d gates, %.0f um2, flag %s with %d set gates" \
        $band {*}[lmap value $box {expr {$value / double($dbu)}}] $extent [llength $registers] \
        [expr {[dict size $members] - [llength $registers] - 1}] [expr {$area / double($dbu) / $dbu}] [$flag getName] [llength $set_gates]]
}

global_placement -timing_driven -routability_driven -density $place_density

# Release the kernels
foreach {region group} $kernel_regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Spare cell clusters
# Clusters stand on a grid over the core, and one more at the register
# bank and beside each band's output register, each moved off the macros
# and their pin channels. A cluster's gate inputs sit on its tie cells,
# and its flops hang on the ungated dp_clk net and join the dp_clk chains
# when they are stitched.
proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
proc port_registers {pattern} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isSequential]} break
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
        if {$driver ne "" && [[$driver getMaster] isSequential]} {
            lappend registers $driver
        }
    }
    if {![llength $registers]} {
        error "global_place: no register drives $pattern"
    }
    lsort -unique $registers
}
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $spare_macro_gap}] \
            [expr {[$box yMin] / double($dbu) - $spare_macro_gap}] \
            [expr {[$box xMax] / double($dbu) + $spare_macro_gap}] \
            [expr {[$box yMax] / double($dbu) + $spare_macro_gap}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu) + $spare_macro_gap}] [expr {[$box yMax] / double($dbu)}]]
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
        set step [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $step < [lindex $best 0]} {
            set best [list $step $px $py]
        }
    }
    if {$best eq ""} {
        error "global_place: no room for a spare cluster beside the macro at $x $y"
    }
    lrange $best 1 2
}

# Find the cluster sites
lassign $spare_grid columns rows
lassign $core_box cx0 cy0 cx1 cy1
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list [expr {$cx0 + ($column + 0.5) * ($cx1 - $cx0) / $columns}] \
            [expr {$cy0 + ($row + 0.5) * ($cy1 - $cy0) / $rows}]]
    }
}
set bank [lmap inst [$block getInsts] {
    if {![string match $spare_bank_pattern [$inst getName]]} continue
    set inst
}]
lappend sites [centroid $bank]
foreach pattern $spare_output_ports {
    lappend sites [centroid [port_registers $pattern]]
}

# Find the ungated dp_clk net
# Before the tree it is the net of the dp_clk clock mux's output.
set mux [[lindex [[[$block findBTerm dp_clk] getNet] getITerms] 0] getInst]
set clock_net ""
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set clock_net [$iterm getNet]
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Make the clusters
set spare_count 0
set cluster 0
foreach site $sites {
    set here [off_macros {*}$site]
    set x [expr {round([lindex $here 0] * $dbu)}]
    set y [expr {round([lindex $here 1] * $dbu)}]
    set prefix [format "spare_c%02d" $cluster]
    set ties {}
    foreach {level master} $spare_ties {
        set tie [odb::dbInst_create $block [$db findMaster $master] [expr {$level ? "${prefix}_tie_high" : "${prefix}_tie"}]]
        set net [odb::dbNet_create $block [expr {$level ? "${prefix}_tie_high_net" : "${prefix}_tie_net"}]]
        [$tie findITerm [expr {$level ? "H" : "L"}]] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        dict set ties $level $net
    }
    foreach {master count} $spare_cells {
        set kind [string tolower [lindex [split $master _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$pin ne "SI"} {
                    $iterm connect [dict get $ties [expr {[string match $spare_high_inputs $master:$pin]}]]
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            incr spare_count
        }
    }
    incr cluster
}
global_connect
puts "global_place: $spare_count spare cells in $cluster clusters"

report_stage global_place
write_db $build_dir/global_place/$design.odb
