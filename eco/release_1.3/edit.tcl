# Spare cell edits of release 1.3

source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/settings.tcl
read_db $metal_start
set block [ord::get_db_block]
set stage_dir $build_dir/metal_edit

# Read the map
set file [open $metal_map]
set rows {}
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows $line
}
close $file

# Look up every instance and every named net before the first edit
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal_edit: no instance $name"
    }
    return $inst
}
set nets {}
foreach row $rows {
    foreach connection [lrange $row 3 end] {
        lassign [split $connection =] pin name
        if {[dict exists $nets $name]} continue
        if {[string index $name 0] eq "@"} {
            lassign [split [string range $name 1 end] /] inst_name inst_pin
            set net [[[find_instance $inst_name] findITerm $inst_pin] getNet]
        } elseif {[string match m13_* $name]} {
            set net NULL
        } else {
            set net [$block findNet $name]
        }
        if {$net eq "NULL" && ![string match m13_* $name]} {
            error "metal_edit: no net $name"
        }
        dict set nets $name $net
    }
}

# Connect the spares
# The spares are dont_touch, which bars edits of their pins, so each is
# freed for its own edits and held again after them.
set changed {}
set report [open $stage_dir/map.txt w]
puts $report [format "%-22s %-8s %-34s %-10s %s" signal cluster instance place connections]
foreach row $rows {
    lassign $row signal cluster inst_name
    set inst [find_instance $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set made {}
    foreach connection [lrange $row 3 end] {
        lassign [split $connection =] pin name
        set net [dict get $nets $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            dict set nets $name $net
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal_edit: $inst_name has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq [$net getName]} continue
            dict set changed [$old getName] 1
            if {[string match spare_c*_tie_net [$old getName]]} {
                lappend made "$pin=[$net getName] (tie given up)"
            } else {
                lappend made "$pin=[$net getName] (was [$old getName])"
            }
            $iterm disconnect
        } else {
            lappend made "$pin=[$net getName]"
        }
        $iterm connect $net
        dict set changed [$net getName] 1
    }
    $inst setDoNotTouch $held
    lassign [$inst getLocation] x y
    set place [format "%.2f,%.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts $report [format "%-22s %-8s %-34s %-10s %s" $signal $cluster $inst_name $place [join $made ", "]]
}
close $report

# List the nets to route again
set file [open $stage_dir/nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
puts "metal_edit: [llength $rows] instances edited, [dict size $changed] nets to route"

# Write the edited layout, and its netlist as the change's netlist
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$design.v
