# Paths through the logic of the change

set report eco_paths
set corners {slow fast}
source [file dirname [info script]]/report_setup.tcl

# Registers of the change and the cells of its cones
set endpoints {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_csr_bank.saturated*} $name] || [string match {u_csr_bank.read_data\\\[[23]\\\]*} $name]} {
        lappend endpoints [get_pins -of_objects [timer_instance $inst] -filter "direction == input"]
    }
}
set cone_cells [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] eco_*]]
if {[llength $endpoints] != 4 || $cone_cells == 0} {
    fail "the $stage database holds [llength $endpoints] of the 4 changed registers and $cone_cells cone cells"
}
set endpoints [concat {*}$endpoints]

# Worst setup at SS and hold at FF into each changed register
puts "eco_paths: worst paths into the changed registers, $wires"
foreach {kind corner} {max slow min fast} {
    foreach path [find_timing_paths -to $endpoints -path_delay $kind -corner $corner -group_path_count 4 -endpoint_path_count 1] {
        lassign [path_figures $path] slack from to
        puts [format "eco_paths: %s at %s, %+.1f ps from %s to %s" \
            [expr {$kind eq "max" ? "setup" : "hold"}] [expr {$corner eq "slow" ? "SS" : "FF"}] $slack $from $to]
    }
}

# Worst setup at SS through the cone cells
set through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
set path [lindex [find_timing_paths -through $through -path_delay max -corner slow] 0]
lassign [path_figures $path] slack from to
puts [format "eco_paths: worst setup at SS through the %d cone cells, %+.1f ps from %s to %s" $cone_cells $slack $from $to]
puts "eco_paths: PASS"
