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

# Place the gain tables in one column a kernel in the middle third
# The two bands meet back to back at the centerline, as the alignment
# macros do, and each column leaves a channel east of its macros for the
# interpolation.
set table_master [[ord::get_db] findMaster fakeregfile_128x64]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set column_pitch [on_sites [expr {$core_width / 3 / $kernels}]]
for {set kernel 0} {$kernel < $kernels} {incr kernel} {
    set x [on_sites [expr {$core_x0 + $core_width / 3 + $kernel * $column_pitch}]]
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
set file [open [file dirname [info script]]/pins.csv]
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
    error "floorplan: $placed pins placed from pins.csv, but the design has $ports ports"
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
close $summary
puts [format "floorplan: utilization %.2f%% with %.1f um2 of taps" [expr {100 * $utilization}] $taps_area]

report_stage floorplan
write_db $build_dir/floorplan/$design.odb
