# Routing of the release 1.3 change beside fixed wires

source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/settings.tcl
set stage_dir $build_dir/metal_route

# Read the edited layout from its DEF
read_views
read_def $build_dir/metal_edit/$design.def
set block [ord::get_db_block]

# Read the nets of the change
set file [open $build_dir/metal_edit/nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# Hold every other net as special wiring
# The router then keeps to the change and moves no wire of another net.
# Its wires become special wires of the same shapes and vias, which the
# router treats as fixed.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set box [$via getBBox]
            } else {
                set via [$shape getVia]
                set box [$via getBBox]
            }
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
}
set held 0
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr taken
    } elseif {$wire ne "NULL"} {
        hold_net $net
        incr held
    }
}
puts "metal_route: $held nets held, $taken nets of the change to route"

# Route the change on its own layers
set_routing_layers -signal $metal_layers
global_route -verbose
lassign [split $metal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $stage_dir/drc.rpt -verbose 1
write_def $stage_dir/routed.def
