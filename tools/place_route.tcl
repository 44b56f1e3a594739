# Place-and-route procedures beyond OpenROAD's commands
# The flow scripts call these, so that another tool can take a repair
# over by changing this file alone.

# Hold repair on placed or globally routed wires
# The delay cells serve hold repair alone: they are allowed for this call
# and barred again after it, so that no setup or slew repair uses them as
# buffers. An endpoint that meets the margin gets no cell.
proc repair_hold {margin} {
    global delay_cells
    unset_dont_use [get_lib_cells $delay_cells]
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use [get_lib_cells $delay_cells]
}

# Time a gate's inputs on one net one at a time, as sign-off's timer does
proc time_inputs_apart {} {
    set_joint_inputs 0
}

# Count of wiring faults in the routed nets
proc wiring_faults {} {
    check_wiring
}

# Route again around the router's markers, and return how many are left
proc mend_markers {} {
    finish_route
}

# Stream the layout, with the kit's cell layouts, leaving the register file
# macros empty
proc stream_layout {technology cell_layouts file} {
    write_gds -tech $technology -cells $cell_layouts -allow_empty {^fakeregfile_} $file
}
