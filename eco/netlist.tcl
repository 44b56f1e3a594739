# Functional patch on the netlist of the first synthesis

set corners slow
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/settings.tcl
source $build_dir/eco_cone/cone.tcl
read_views
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]

# Add the cone as in the layout, without scan
set eco_scan 0
source [file dirname [info script]]/patch.tcl

# Clock the new registers from the net of a changed one
foreach {inst data output} $targets {
    if {$inst ni $new_flops} {
        set clock_net [[$inst findITerm CLK] getNet]
    }
}
foreach flop $new_flops {
    [$flop findITerm CLK] connect $clock_net
}
puts "eco_netlist: [llength $new_insts] cells added, [llength $dead_nets] data nets replaced"

write_verilog $build_dir/eco_netlist/$design.v
