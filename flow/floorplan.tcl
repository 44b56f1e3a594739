# Floorplan

source [file dirname [info script]]/setup.tcl
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the frozen outline
# The core was sized once, at RTL freeze, for the target utilization at
# the first synthesis, and the die keeps that outline since.
lassign $frozen_die die_x1 die_y1
set rows [expr {round(($die_y1 - 2 * $core_margin) / $row_height)}]
set sites [expr {round(($die_x1 - 2 * $core_margin) / $site_width)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]

# Make the die and the rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Snap a length in microns to the site grid
proc on_sites {length} {
    global site_width
    expr {round($length / $site_width) * $site_width}
}

# Move a macro so that its pins lie on the tracks of their layer
# The macro pins are small M4 squares at the edge, which the router
# reaches only along an M4 track. Band 0 moves up and band 1 down, away
# from the centerline, so that the two never overlap. Across the pins the
# macro moves by less than a track, so that the pins stand midway between
# two M5 tracks. A via dropped on a pin would bring its M4 landing within
# the wide-metal spacing of the macro's M4 obstruction.
proc on_tracks {master orient x y direction} {
    global dbu
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        break
    }
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MY R180}} {
        set pin_x [expr {[$master getWidth] - $pin_x}]
    }
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set layer [$box getTechLayer]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set bottom [expr {round($y * $dbu)}]
    set best ""
    foreach track $tracks {
        set moved [expr {$track - $pin_y}]
        if {($direction > 0 && $moved >= $bottom) || ($direction < 0 && $moved <= $bottom)} {
            if {$best eq "" || abs($moved - $bottom) < abs($best - $bottom)} {
                set best $moved
            }
        }
    }
    set above [[$layer getUpperLayer] getUpperLayer]
    set columns [[$block findTrackGrid $above] getGridX]
    set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
    set left [expr {round($x * $dbu)}]
    set shift [expr {([lindex $columns 0] + $pitch / 2 - $left - $pin_x) % $pitch}]
    if {$shift > $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    }
    list [expr {($left + $shift) / double($dbu)}] [expr {$best / double($dbu)}]
}

# Find the macros of each band
# Band 0 lies north of the centerline and band 1 south of it.
set align_macros {}
set table_macros {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
foreach entry [lsort -dictionary -index 0 $macros] {
    lassign $entry name inst
    if {![regexp {band([01])} $name -> band]} continue
    switch [[$inst getMaster] getName] {
        fakeregfile_32x46 { dict lappend align_macros $band $inst }
        fakeregfile_128x64 { dict lappend table_macros $band $inst }
    }
}
foreach band {0 1} {
    if {[llength [dict get $align_macros $band]] != 1 || [llength [dict get $table_macros $band]] != $kernels} {
        error "floorplan: band $band has [llength [dict get $align_macros $band]] alignment and [llength [dict get $table_macros $band]] table macros"
    }
}
set centerline [expr {$core_y0 + $core_height / 2}]
set placed_macros {}

# Place the alignment macros back to back at the centerline
# Their pins face east, towards the envelope and index logic, so the north
# one is mirrored about its vertical axis and the south one turned by 180.
set align_master [[ord::get_db] findMaster fakeregfile_32x46]
set align_width [expr {[$align_master getWidth] / double($dbu)}]
set align_height [expr {[$align_master getHeight] / double($dbu)}]
set align_x [on_sites [expr {$core_x0 + $align_east_fraction * $core_width - $align_width}]]
foreach band {0 1} orient {MY R180} y [list [expr {$centerline + $centerline_gap}] [expr {$centerline - $centerline_gap - $align_height}]] direction {1 -1} {
    set inst [dict get $align_macros $band]
    place_macro -macro_name [$inst getName] -location [on_tracks $align_master $orient $align_x $y $direction] \
        -orientation $orient -exact
    lappend placed_macros $inst
}

# Measure each column's interpolation
# It is the interpolation registers of the kernel's table and the gates in
# front of them, back to the macro's read data and the fraction register.
set interpolation_need 0.0
for {set kernel 0} {$kernel < $kernels} {incr kernel} {
    foreach band {0 1} {
        set members {}
        set nets {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential]} continue
            if {![string match [format $interpolation_pattern $band $kernel] [string map {\\ {}} [$inst getName]]]} continue
            dict set members $inst 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $members $inst]} continue
                dict set members $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
        set area 0.0
        foreach inst [dict keys $members] {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        if {$area == 0.0} {
            error "floorplan: band $band kernel $kernel has no interpolation registers"
        }
        dict set interpolation_areas $band,$kernel $area
        set interpolation_need [expr {max($interpolation_need, $area)}]
    }
}

# Size the column pitch
# A column holds the table, its halo and pin keep-out, and a channel of
# the table's height that holds the interpolation at the channel fill.
set table_master [[ord::get_db] findMaster fakeregfile_128x64]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set channel_need [expr {$interpolation_need / ($table_height * $channel_fill)}]
set third_pitch [on_sites [expr {$core_width / 3 / $kernels}]]
set needed_pitch [on_sites [expr {ceil(($table_width + $macro_halo + $macro_pin_keepout + $channel_need) / $site_width) * $site_width}]]
set column_pitch [expr {max($third_pitch, $needed_pitch)}]
set channel_width [expr {$column_pitch - $table_width - $macro_halo - $macro_pin_keepout}]
puts [format "floorplan: interpolation up to %.1f um2 a column and band, %.2f um of channel at %.2f fill" \
    $interpolation_need $channel_need $channel_fill]
puts [format "floorplan: column pitch %.3f um (a third of the core over the columns gives %.3f), channel %.2f um, %.1f um2, fill %.2f" \
    $column_pitch $third_pitch $channel_width [expr {$channel_width * $table_height}] \
    [expr {$interpolation_need / ($channel_width * $table_height)}]]

# Place the gain tables in one column a kernel
# The columns start a third of the core width in. The two bands meet
# back to back at the centerline, as the alignment macros do, and each
# column leaves a channel east of its macros for the interpolation.
for {set kernel 0} {$kernel < $kernels} {incr kernel} {
    set x [on_sites [expr {$core_x0 + $column_start_fraction * $core_width + $kernel * $column_pitch}]]
    foreach band {0 1} orient {MY R180} y [list [expr {$centerline + $centerline_gap}] [expr {$centerline - $centerline_gap - $table_height}]] direction {1 -1} {
        set inst [lindex [dict get $table_macros $band] $kernel]
        place_macro -macro_name [$inst getName] -location [on_tracks $table_master $orient $x $y $direction] \
            -orientation $orient -exact
        lappend placed_macros $inst
    }
}

# Keep cells off the pin edge of every macro
# The blockage is soft, so global placement leaves the strip free while
# the end caps of the cut rows and later buffers may still stand in it.
foreach inst $placed_macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $x0 $y0 [expr {$x0 + $macro_pin_keepout}] $y1] -soft
}

# Cut the rows and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins where release 1.3 has them
# The chip holds that abstract. Its pins stand by interface and edge:
# west, band inputs by half, frame strobe, clock and reset at the middle;
# east, band outputs by half; south, capture bus in and its clock under
# the table columns; north, capture bus out over the table columns, the
# register port to the west of it and the scan ports to the east.
set pin_file [file dirname [info script]]/[dict get {dpd_actuator pins.csv dpd_actuator_k4 pins_k4.csv} $design]
set file [open $pin_file]
set placed 0
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $file
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus PLACED
    }
}
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "floorplan: $placed pins placed from [file tail $pin_file], but the design has $ports ports"
}

# Report the utilization as built
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set taps_area [expr {$taps_area + $tap_area}]
    }
}
set utilization [expr {($cell_area + $macro_area + $taps_area) / ($core_width * $core_height)}]
set summary [open $build_dir/floorplan/floorplan.txt w]
puts $summary [format "core_width_um %.3f" $core_width]
puts $summary [format "core_height_um %.3f" $core_height]
puts $summary [format "cell_area_um2 %.3f" $cell_area]
puts $summary [format "macro_area_um2 %.3f" $macro_area]
puts $summary [format "tap_area_um2 %.3f" $taps_area]
puts $summary [format "utilization %.4f" $utilization]
puts $summary [format "column_pitch_um %.3f" $column_pitch]
puts $summary [format "channel_width_um %.3f" $channel_width]
puts $summary [format "interpolation_area_um2 %.1f" $interpolation_need]
dict for {key area} $interpolation_areas {
    puts $summary [format "interpolation_area_um2_%s %.1f" [string map {, _} $key] $area]
}
close $summary
puts [format "floorplan: utilization %.2f%% with %.1f um2 of taps" [expr {100 * $utilization}] $taps_area]

report_stage floorplan
write_db $build_dir/floorplan/$design.odb
