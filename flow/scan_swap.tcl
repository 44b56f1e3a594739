# Scan flop swap

source [file dirname [info script]]/setup.tcl
read_db $build_dir/pdn/$design.odb
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop but those with an asynchronous clear
# The kit's scan flop has extra pins, so each flop is taken out and made
# again under its own name and place, with D, CLK and QN on their nets and
# SE on scan_en. SI stays open until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} continue
    set name [$inst getName]
    if {[string match $scan_exclude_master $master_name]} {
        incr kept
        continue
    }
    if {![dict exists $scan_flop_map $base]} {
        error "scan_swap: $name is a $master_name, which has no scan flop"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept flops with an asynchronous clear kept"

# Read the constraints once the flops have their new cells
read_sdc $::env(SDC_FILE)

report_stage scan_swap
write_db $build_dir/scan_swap/$design.odb
