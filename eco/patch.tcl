# Netlist edits of the functional patch

# New registers take the kit's scan flop where eco_scan is set, else the
# cell that the synthesis chose.

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_patch: no cell $name"
    }
    return $master
}

# Scan twin of a flop of the synthesis
proc scan_master {name} {
    global scan_flop_map
    regexp {^([^_]+)_(.*)$} $name -> base tail
    if {![dict exists $scan_flop_map $base]} {
        error "eco_patch: no scan twin for $name"
    }
    find_master [dict get $scan_flop_map $base]_$tail
}

# Net of the start design that a boundary of the cone names
# An input port with a buffer gives the buffer's output.
proc boundary_net {driver} {
    global block
    lassign $driver kind name pin
    switch $kind {
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : ""}
            }] ""]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        register -
        macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_patch: the start design has no $kind $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco_patch: $name/$pin of the start design is open"
            }
            return $net
        }
    }
}

# Add the new registers
set new_insts {}
set new_flops {}
set targets {}
foreach entry $cone_registers {
    lassign $entry name master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set cell [expr {$eco_scan ? [scan_master $master] : [find_master $master]}]
        set inst [odb::dbInst_create $block $cell $name]
        lappend new_insts $inst
        lappend new_flops $inst
        puts "eco_patch: new register $name"
    } else {
        puts "eco_patch: changed register $name"
    }
    lappend targets $inst [dict get $pins D] [dict get $pins QN]
}

# Add the cone's cells
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [find_master $master] eco_$name]
    lappend new_insts $inst
}

# Map every net of the cone to a new net or to the start design's
set net_map {}
foreach entry $cone_nets {
    lassign $entry name driver
    if {[lindex $driver 0] eq "cell"} {
        dict set net_map $name [odb::dbNet_create $block eco_net_$name]
    } elseif {[lindex $driver 0] eq "register" && [$block findInst [lindex $driver 1]] in $new_flops} {
        continue
    } else {
        dict set net_map $name [boundary_net $driver]
    }
}
foreach {inst data output} $targets {
    if {$inst in $new_flops} {
        if {![dict exists $net_map $output]} {
            dict set net_map $output [odb::dbNet_create $block eco_net_$output]
        }
        [$inst findITerm QN] connect [dict get $net_map $output]
    }
}

# Connect the cone
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [$block findInst eco_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
}

# Move the data pins of the changed registers to the cone
set dead_nets {}
foreach {inst data output} $targets {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend dead_nets $old
    }
    $iterm connect [dict get $net_map $data]
}
