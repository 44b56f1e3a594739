# Hold buffer report

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
puts "hold_report: reading the $stage database"
read_db $build_dir/$stage/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the routed wires, or the placed ones before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "hold_report: extracting the routed wires"
    extract_parasitics -for_timing
} else {
    puts "hold_report: estimating the placed wires"
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]

# Sum the standard cell area and the hold buffers
# Hold repair names its cells hold<N>. Taps, fill and macros are no
# standard cells of the logic.
set cell_area 0.0
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getName] in $fill_cells} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        lappend hold_cells $inst
    }
}

# Sort the hold buffers by the pin at the end of their chain
proc chain_end {inst} {
    while 1 {
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
        set next [lindex $loads 0]
        if {[llength $loads] != 1 || ![regexp {^hold[0-9]+$} [[$next getInst] getName]]} {
            return $loads
        }
        set inst [$next getInst]
    }
}
set kinds {}
set macro_inputs 0
foreach inst $hold_cells {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            incr macro_inputs
        }
    }
    foreach iterm [chain_end $inst] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set kind "macro input"
        } elseif {$pin eq "SI"} {
            set kind "scan input"
        } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            set kind "register input"
        } else {
            set kind "logic"
        }
        dict incr kinds $kind
    }
    if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
        dict incr kinds "output port"
    }
}

# Judge the share at FF
# The share counts only where hold is met, so hold at FF is checked too.
set share [expr {$hold_area / $cell_area}]
set hold_slack [worst_slack -min -scene fast]
set report [open $build_dir/$stage/hold.rpt w]
foreach line [list \
    [format "hold buffers        %d" [llength $hold_cells]] \
    [format "hold buffer area    %.1f um2" $hold_area] \
    [format "standard cell area  %.1f um2" $cell_area] \
    [format "share               %.2f%% (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $hold_buffer_share}]] \
    [format "hold WNS at FF      %.1f ps" $hold_slack] \
    [format "macro inputs driven by hold cells  %d" $macro_inputs]] {
    puts $line
    puts $report $line
}
dict for {kind count} $kinds {
    set line [format "  ends at %-15s %d" $kind $count]
    puts $line
    puts $report $line
}
close $report

if {$share >= $hold_buffer_share || $hold_slack < 0} {
    puts "hold_report: FAIL"
    exit 1
}
puts "hold_report: PASS"
