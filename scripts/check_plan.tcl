# Floorplan and scan targets

source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "scan_stitch"}]
set failures 0

set opens 0

# Read the grade's open items
# A row of signoff/pending keyed check-plan-GRADE:ITEM holds a miss of that
# item open, with its reason. A listed item that is met fails, since its row
# must be removed.
set pending {}
if {[file exists signoff/pending]} {
    set rows [open signoff/pending]
    while {[gets $rows line] >= 0} {
        if {[regexp "^check-plan-$::env(GRADE):(\\S+)\\s+(.+)$" [string trim $line] -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $rows
}

# Print a failure and count it
proc fail {message} {
    global failures
    puts "check_plan: FAIL $message"
    incr failures
}

# Judge an item that signoff/pending may hold open
proc judge {item met message} {
    global pending opens
    if {![dict exists $pending $item]} {
        if {!$met} {
            fail $message
        }
    } elseif {$met} {
        fail "$item is met, but signoff/pending still lists it"
    } else {
        puts "check_plan: OPEN $message, open: [dict get $pending $item]"
        incr opens
    }
}

puts "check_plan: reading the $stage database"
read_db $build_dir/$stage/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Area of a master in square microns
proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Utilization at the first synthesis
puts "check_plan: utilization"
set netlist [open $::env(SYNTH_NETLIST)]
set cell_area 0.0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        fail "the netlist holds $cell, which the layout does not know"
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
close $netlist
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [master_area $master]}]
    }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check_plan: %.1f um2 of cells, %.1f of taps, %.1f of macros in %.1f, %.2f%%" \
    $cell_area $tap_area $macro_area [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
lassign $utilization_band lowest highest
judge utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "utilization %.2f%% is outside %.1f%% to %.1f%% about the %.0f%% target" [expr {100 * $utilization}] \
        [expr {100 * $lowest}] [expr {100 * $highest}] [expr {100 * $target_utilization}]]

# Outline
puts "check_plan: outline"
set die_box [$block getDieArea]
set die_width [expr {[$die_box dx] / double($dbu)}]
set die_height [expr {[$die_box dy] / double($dbu)}]
set ratio [expr {$die_width / $die_height}]
puts [format "check_plan: die %.3f x %.3f um, %.3f to 1" $die_width $die_height $ratio]
if {abs($ratio - 2.0) > 0.02} {
    fail [format "the die is %.3f to 1, not 2 to 1 east-west" $ratio]
}

# Macros by band and kind
puts "check_plan: macros"
set centerline [expr {([$core yMin] + [$core yMax]) / 2}]
set third [expr {[$core dx] / 3}]
set columns {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {band([01])} $name -> band]} {
        fail "$name belongs to no band"
        continue
    }
    set orient [expr {$band == 0 ? "MY" : "R180"}]
    if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], not $orient with its pins east"
    }
    if {$band == 0 && [$box yMin] < $centerline || $band == 1 && [$box yMax] > $centerline} {
        fail "$name is on the wrong side of the centerline"
    }
    if {[$master getName] eq "fakeregfile_32x46"} {
        if {[$box xMax] > [$core xMin] + $third} {
            fail "$name is not in the west third"
        }
        # The floorplan moves each macro by less than an M4 track to put its pins on tracks
        set gap [expr {min(abs([$box yMin] - $centerline), abs([$box yMax] - $centerline))}]
        if {$gap > 0.1 * $dbu} {
            fail "$name does not meet the centerline"
        }
        if {$gap < round($centerline_gap * $dbu)} {
            fail "$name stands within [expr {1000 * $centerline_gap}] nm of the centerline"
        }
    } else {
        if {[$box xMin] < [$core xMin] + round($column_start_fraction * [$core dx]) - $dbu} {
            fail "$name stands west of the table columns' start"
        }
        dict incr columns [$box xMin]
    }
}
if {[dict size $columns] != $kernels} {
    fail "the tables stand in [dict size $columns] columns, not $kernels"
}
dict for {x count} $columns {
    if {$count != 2} {
        fail "the table column at [expr {$x / double($dbu)}] um holds $count macros"
    }
}

# Column pitch against the interpolation it must hold
# Each channel holds its kernel's interpolation, as the floorplan measured
# it on the netlist, at no more than the channel fill.
set xs [lsort -integer [dict keys $columns]]
set pitches [lsort -integer -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {$b - $a}}]]
set pitch [expr {[llength $xs] > 1 ? [lindex $pitches 0] : round($core_width / 3 / $kernels * $dbu)}]
if {[llength $pitches] > 1 && [lindex $pitches end] - [lindex $pitches 0] > $dbu / 10} {
    fail "the table columns stand [join [lmap value $pitches {expr {$value / double($dbu)}}] {, }] um apart, not at one pitch"
}
set summary_file $build_dir/floorplan/floorplan.txt
set interpolation ""
if {[file exists $summary_file]} {
    set handle [open $summary_file]
    foreach line [split [read $handle] \n] {
        regexp {^interpolation_area_um2 (\S+)$} $line -> interpolation
    }
    close $handle
}
if {$interpolation eq ""} {
    fail "$summary_file gives no interpolation area"
} else {
    set table_master [$db findMaster fakeregfile_128x64]
    set channel [expr {($pitch - [$table_master getWidth]) / double($dbu) - $macro_halo - $macro_pin_keepout}]
    set fill [expr {$interpolation / ($channel * [$table_master getHeight] / double($dbu))}]
    puts [format "check_plan: column pitch %.3f um, channel %.2f um, interpolation %.1f um2 at %.2f fill" \
        [expr {$pitch / double($dbu)}] $channel $interpolation $fill]
    if {$fill > $channel_fill + 0.005} {
        fail [format "the channels hold the interpolation at %.2f fill, over %.2f" $fill $channel_fill]
    }
}

# Keep-outs around the macros
# No row may come within the halo, and a blockage must cover the pin edge.
puts "check_plan: keep-outs"
set halo [expr {round($macro_halo * $dbu)}]
set keepout [expr {round($macro_pin_keepout * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMax] + $keepout &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no blockage keeps cells off the pins of [$inst getName]"
    }
}
# Global placement may still leave cells on a macro for the legalizer.
set inside 0
foreach inst [expr {$stage eq "detail_place" ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr inside
        }
    }
}
if {$inside} {
    fail "$inside cells stand on macros"
}

# Pin sides by interface
puts "check_plan: pins"
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set table_x0 [tcl::mathfunc::min {*}[dict keys $columns]]
set table_x1 [expr {[tcl::mathfunc::max {*}[dict keys $columns]] + $pitch}]
set pin_plan [list \
    {in_band0*} left north \
    {in_band1*} left south \
    {in_frame dp_clk dp_rst_n} left middle \
    {out_band0*} right north \
    {out_band1*} right south \
    {obs_in* obs_clk} bottom tables \
    {obs_out*} top tables \
    {csr_* reg_clk reg_rst_n} top west \
    {scan_* test_mode scan_clk} top east \
]
set planned {}
foreach {patterns edge span} $pin_plan {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL"} continue
        if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
        dict set planned $name 1
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "$name has no pin"
            continue
        }
        set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
        set placed [dict create \
            north [expr {$y >= $middle}] \
            south [expr {$y <= $middle}] \
            middle [expr {abs($y - $middle) <= 5 * $dbu}] \
            tables [expr {$x >= $table_x0 && $x <= $table_x1}] \
            west [expr {$x < $table_x0}] \
            east [expr {$x > $table_x1}]]
        if {$side ne $edge || ![dict get $placed $span]} {
            fail "$name is on the $side edge at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um, not $edge and $span"
        }
        if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
            fail "$name is on $layer"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $planned [$bterm getName]]} {
        fail "[$bterm getName] has no place in the pin plan"
    }
}

# Clock port behind a clock pin
set clock_cache {}
proc clock_port {net} {
    global clock_cache
    if {$net eq "NULL"} {
        return ""
    }
    if {[dict exists $clock_cache [$net getName]]} {
        return [dict get $clock_cache [$net getName]]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {dp_clk obs_clk reg_clk}} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && $port eq ""} {
                set port [clock_port [$input getNet]]
            }
        }
    }
    dict set clock_cache [$net getName] $port
    return $port
}

# Next scan flop or port after a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Scan chains
puts "check_plan: scan chains"
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master] && ![string match $scan_exclude_master $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
set lengths {}
set obs_end [expr {$scan_chains_dp + $scan_chains_obs}]
for {set chain 0} {$chain <= $obs_end} {incr chain} {
    set expected [expr {$chain < $scan_chains_dp ? "dp_clk" : $chain < $obs_end ? "obs_clk" : "reg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -not -glob $loads scan_out*]
        set ports [lsearch -all -inline -glob $loads scan_out*]
        if {[llength $ports]} {
            set end [lindex $ports 0]
        }
        if {[llength $flops] != 1} {
            if {[llength $flops] > 1} {
                fail "chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
            }
            break
        }
        set last [lindex $flops 0]
        set name [$last getName]
        if {[dict get $scan_flops $name]} {
            fail "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        set domain [clock_port [[$last findITerm CLK] getNet]]
        if {$domain ne $expected} {
            fail "chain $chain holds $name on ${domain}, not $expected"
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    if {$last ne "" && [string match {*_sync.first_stage*} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $expected $length
    puts "check_plan: chain $chain on $expected, $length flops"
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} {
    fail "$missed scan flops are on no chain"
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fail "the $clock chains are not balanced: $counts"
    }
}

# Routing layers
puts "check_plan: routing layers"
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    if {![regexp {^M(\d)-M(\d)$} $range -> bottom top] || $top > 7 || $bottom < 1} {
        fail "the $kind layers $range leave M1 to M7"
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    if {[lsort [dict keys $layers]] ne {M8 M9}} {
        fail "the $net pins are on [dict keys $layers], not on the M8 and M9 grid"
    }
}

if {$failures} {
    puts "check_plan: $failures failed"
    exit 1
}
if {$opens} {
    puts "check_plan: $opens open on signoff/pending, the rest passed"
    exit 0
}
puts "check_plan: all passed"
