# Settings of the engineering change

# Patched sources and their synthesis
set eco_source $build_dir/eco_src

# Changed registers
# The saturation flags are new, and the read data bits 2 and 3 take them
# in the STATUS read. The proof of the routed netlist against the new RTL
# shows that no other register changed.
# Names are prefixes, as the netlist writes them.
set eco_registers {
    {u_csr_bank.saturated\[}
    {u_csr_bank.read_data\[2\]}
    {u_csr_bank.read_data\[3\]}
}
set eco_register_count 4

# Start of the change: the released layout, as the flow builds it
set eco_start $build_dir/final/$design.odb

# New cells keep this far from a macro, and out of the pin channels that
# the floorplan keeps free of cells
set eco_macro_gap 2.0

# Spare cells
# Twelve clusters on a 4 x 3 grid over the core keep every register within
# about 25 um of one. Each holds two scan flops and ten gates, whose inputs
# a tie cell of the cluster holds low. The 24 spare flops and the 2 new
# flags share out as two flops a dp_clk chain.
set spare_grid {4 3}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    INVx2_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
}

# Margins of the repair
# New paths get the setup margin of placement. The hold margin allows for
# the flow reading up to 2.1 ps more slack than sign-off (run 08) and for
# a chip's flat timing, which reads hold inside a block up to 6 ps worse
# than the block alone; it holds in both modes.
set eco_setup_margin 20
set eco_hold_margin 8

# Rounds in which the nets of the router's markers are routed again
set eco_marker_rounds 3
