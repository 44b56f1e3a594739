# Layout checks before routing

source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "scan_stitch"}]
set failures 0

# Print a failure and count it
proc fail {message} {
    global failures
    puts "check_layout: FAIL $message"
    incr failures
}

puts "check_layout: reading the $stage database"
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
set_layers

# Record every query of the constraints that finds nothing
set unmatched {}
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

# Check the constraints of one mode
set sdc [file tail $::env(CHECK_SDC)]
puts "check_layout: constraints of $sdc"
read_sdc $::env(CHECK_SDC)
foreach query $unmatched {
    fail "$sdc matches nothing: $query"
}
with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
    fail "$sdc leaves gaps:\n$gaps"
}

# Check the macros
puts "check_layout: macros"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
if {![llength $macros]} {
    fail "no macro in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Check that every supply pin is on its net
puts "check_layout: supplies"
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are not on VDD or VSS"
}
# Cells that are not yet legal sit off the rails, so a global placement is
# checked as a floorplan.
set grid_options [expr {$stage eq "detail_place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $build_dir/$stage/$net.grid_errors} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "check_layout: $failures failed"
    exit 1
}
puts "check_layout: all passed"
