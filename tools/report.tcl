# Report procedures of the place-and-route tool

# Set the extraction rules
proc set_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extract the routed wires with the router's own extraction
proc extract_routed_wires {} {
    extract_parasitics -for_timing
}

# Timer instance of a cell
proc timer_instance {inst} {
    sta::db_to_sta_inst $inst
}

# Slack and end cells
proc path_figures {path} {
    list [expr {1e12 * [$path slack]}] [get_full_name [[$path startpoint] instance]] \
        [get_full_name [[$path endpoint] instance]]
}

# Worst slew at a pin
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner $pin}
    set worst 0.0
    foreach {match early late} [regexp -all -inline {[\^v] (\S+):(\S+)} $text] {
        set worst [expr {max($worst, $late)}]
    }
    return $worst
}

# Time another mode
proc read_mode {mode sdc} {
    set_mode $mode
    read_sdc $sdc
}
