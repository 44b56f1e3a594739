# Flow settings

# Design
set design $::env(DESIGN)
set kernels $::env(KERNELS)
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)

# Libraries
# The first threshold gives the flops, taps and clock buffers.
set vt_list {LVT RVT SLVT}
set macro_cells {fakeregfile_128x64 fakeregfile_32x46}
# The RVT XOR and XNOR gates have an unconditional A and B to Y arc at FF
# that SS lacks. A session with both corners drops it, and it is the faster
# arc, so the flow would see more hold slack through them than sign-off.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R}
set site asap7sc7p5t
set corner_libraries {slow SS fast FF typical TT}
set row_height 0.27
set site_width 0.054

# Synthesis
set synth_effort high
set synth_leak_price 0.04

# Floorplan
# The outline was frozen with the RTL. It gave 52.26% utilization at the
# first synthesis, against the 52% target, in a 2:1 die. The function of
# releases 1.2 and 1.3 fills the same outline to 52.57%, so the first
# synthesis is held between half a point under the target and one point
# over it.
# The four-kernel derivative was sized the same way at its own first
# synthesis, with the die, not the core, kept 2:1, so its core is twice
# as wide as it is high plus twice the margin.
set frozen_dies {
    dpd_actuator {167.400 83.700}
    dpd_actuator_k4 {185.760 92.880}
}
set frozen_die [dict get $frozen_dies $design]
set target_utilization 0.52
set utilization_band {0.515 0.53}
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# Rows stop this far from every macro edge.
set macro_halo 1.08
# Each band's macros keep this far from the centerline, so that the M4
# obstructions of the two bands stand the 72 nm wide-metal spacing apart.
set centerline_gap 0.036
# Cells keep this far from the pin edge, so that the M4 pins stay reachable.
set macro_pin_keepout 2.16
# East edge of the alignment macros, as a share of the core width
set align_east_fraction 0.28
# Table columns start a third of the core width in. A column is the table,
# its halo, its pin keep-out and a channel that holds the band's
# interpolation of that kernel (about 111 um2) at most at this fill. The
# released third of the core over three columns leaves a 6.65 um channel,
# at 0.50 fill, and stays. At four columns a third would leave 3.5 um, so
# the derivative's pitch comes from the channel.
set column_start_fraction [expr {1.0 / 3}]
set interpolation_pattern {u_band%d.g_kernel?%d?.u_gain_table.g_part*}
set channel_fill 0.55
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 2.04 pitch 4.32 offset 0.54}
set strap_m6 {width 0.288 spacing 1.872 pitch 4.32 offset 1.08}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.35}
# M8 and M9 at the M7 pitch of 10.8 um put every point of an M7 strap
# within 5.4 um of an M8 crossing, so that the macros' current has a short
# way up
set strap_m8 {width 1.6 spacing 3.8 pitch 10.8 offset 2.7}
set strap_m9 {width 1.6 spacing 3.8 pitch 10.8 offset 2.7}
set macro_strap_m5 {width 0.12 spacing 0.6 pitch 1.44 offset 0.24}
# An alignment macro draws almost as much as a table from about a third
# of its area, so its straps stand twice as dense
set align_strap_m5 {width 0.12 spacing 0.24 pitch 0.72 offset 0.24}
# Cut pitches that keep the stacked vias within the via spacing rules
set via_cut_pitch_m6 {0.34 0.08}
set via_cut_pitch_m8 0.114
# Static drop is judged at SS with the specification's macro powers in mW
set supply_voltage 0.63
set macro_power {fakeregfile_128x64 1.2 fakeregfile_32x46 0.6}
# The platform gives M8 and M9 no resistance, so the drop analysis stops
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Scan
# Sixteen chains, each inside one tree: 13 on dp_clk, 2 on obs_clk and 1
# on reg_clk, so that no chain is longer than a dp_clk one.
set scan_chains_dp 13
set scan_chains_obs 2
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# The kit has no scan flop with an asynchronous set or clear, so the reset
# synchronizers and the register port's request flop stay out of the chains.
set scan_exclude_master {DFFASR*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62
# Each band's kernel registers with the logic in front of them, its
# saturation flag and the flag's set gates this many levels deep are
# placed in a region east of the band's tables, at this density.
set kernel_region_pattern {u_band%d.u_kernel.*}
set kernel_region_density 0.45
set saturation_flag_pattern {u_csr_bank.saturated\[%d\]*}
set saturation_set_depth 2
set setup_margin 20
# Signal nets stay under the fifth load point of the kit's delay tables,
# 92.16 fF. Above it the flow's timer and sign-off's parted on the effective
# load of a long net, by 8.7 ps on a 121 fF write mask net.
set net_capacitance_limit 92

# Spare cells
# Clusters on a grid, one at the register bank and one beside
# each band's output register, where the changes of releases 1.2 and 1.3
# landed. Each holds two scan flops and twelve gates, with the and-or
# gates that ran short at the register bank doubled, and a tie-high cell
# so that a patch can hold an input at 1. The NAND2s' B inputs sit on it.
# The released grid is 4 x 3. The derivative's core is 24% larger, so
# its grid has a fifth column.
set spare_grids {dpd_actuator {4 3} dpd_actuator_k4 {5 3}}
set spare_grid [dict get $spare_grids $design]
set spare_bank_pattern u_csr_bank.*
set spare_output_ports {out_band0* out_band1*}
set spare_macro_gap 2.0
set spare_ties {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L}
set spare_high_inputs NAND2x1_ASAP7_75t_L:B
set spare_cells {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    INVx2_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 2
    OAI22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
}

# Clock tree
# Clock wires are estimated as M5, whose resistance is about 19 ohm/um,
# not with the platform's signal-wide figure of 51 ohm/um.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 40
set clock_muxes {dp_clk obs_clk reg_clk}
# Insertion delay and skew at SS over the unscheduled registers, in ps
# (reg_clk has no limit of its own), and clock pin slew at TT
set clock_limits {dp_clk {350 80} obs_clk {350 80} reg_clk {10000 10000}}
set clock_slew_limit 60

# Shift-mode clock balance
# In shift mode scan_clk reaches all three trees through their muxes, and
# the port budgets count from its mean arrival over all registers, which
# the dp_clk tree sets. The scan_clk leg into each mux ends on a buffer
# next to it, so that every mux sees a sharp edge. The legs into the
# obs_clk and reg_clk muxes are chains of buffers, sized so that these
# trees' mean arrivals meet the dp_clk tree's at SS, TT and FF. LVT
# buffers gain about 1.9 times their FF delay at SS and the trees about
# 1.6 times; SLVT buffers, at about 1.7, come nearer. The functional legs,
# and so the functional trees, stay as built.
set shift_balance_clocks {obs_clk reg_clk}
set shift_balance_reference dp_clk
set shift_balance_buffer BUFx4f_ASAP7_75t_SL
set shift_balance_sizes {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
}

# Skew schedule
set schedule_file [file dirname [info script]]/schedule_$::env(GRADE).csv
set schedule_corner slow
set schedule_tolerance 15
set loop_registers {u_band*.u_envelope.env*}
# Taps hang no nearer the root than the second level behind the clock mux.
set tap_depth 2
set tap_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A tap's size must keep the slew at its pins within this limit at SS on
# placed wires. A macro's clock pins read about 1.5 times slower at SS than
# at TT, where the project holds every clock pin to 60 ps, and routing adds
# a little.
set tap_slew_limit 80
# The early branch is built in SLVT. A macro's two clock pins load its tap
# with 50 fF, and an LVT stage then takes about 60 ps at SS.
set early_root_buffer BUFx24_ASAP7_75t_SL
set early_tap_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Timing repair after the tree
# Hold repair on placed and globally routed wires may use the kit's delay
# cells, which the dont-use list bars with the other *xp* cells. They give
# about twice the hold delay of a buffer for their area. Every other
# repair leaves them barred.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The margin is the chip's 6 ps for its flat timing and 2 ps for the
# flow's timing against sign-off's, in both modes. The router's own
# extraction gives about 10% more capacitance than sign-off's on short
# nets, so on it the flow read up to 2.8 ps more hold slack at 813.8 ps
# and 3.8 ps more at 678.17 ps, which left sign-off's worst hold on the
# scan pairs that leave the kernel regions. The hold stages therefore
# repair once more on sign-off's extraction, on which the flow's timer
# reads within 0.2 ps of sign-off.
# A margin of 10 ps left five router markers over a band 0 table at
# 678.17 ps that no round of routing cleared.
set hold_margin 8
set shift_hold_margin 8
# The technology LEF gives the cuts no resistance. Sign-off's extraction
# gives them the platform's figures, in ohms, and so does the flow's.
set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# Input ports need 8 ps more, for the constraints' driving cell, whose
# delay the flow credits and the hand-off views do not, and 3 ps more
# because the repair stops at the margin as a session of both corners
# reads it, and a session of FF alone read up to 1.4 ps less on the
# capture bus at 678.17 ps. A stage that repairs hold hands it to the
# constraints as input_hold_extra, which takes it off every input's
# minimum delay.
set port_hold_extra 11
set hold_buffer_share 0.08

# Leakage recovery
# Every path through a cell that changes threshold keeps this much setup
# slack at SS in both modes, in ps.
set leakage_setup_margin 10
# A swapped flop changes its clock pin's load by about 0.01 fF, which moves
# the clock arrival of the other registers on its leaf by a fraction of a
# ps, on paths that hold no swapped cell. The checks of the margin allow
# this much of it, in ps.
set leakage_slack_noise 0.1
# Each batch swaps the cells whose setup slack at SS, less the delay that
# the swap adds, stays at or above its figure, in ps. Both passes run the
# whole list. The margin comes twice, because the reverts of the first
# batch at the margin free slack on paths that other cells share.
set leakage_batches {300 150 100 70 50 40 32 26 21 17 14 12 10 10}
# Delay that one threshold step adds to a cell at SS, in ps. The kit's
# gates slow by about a fifth from SLVT to LVT and by about a third from
# LVT to RVT at SS, on 30 to 40 ps stages.
set leakage_step_delay {SL,L 8 L,R 12 SL,R 20}

# Routing
# M1 is left to the cell pins, and M8 and M9 to the supply grid.
set signal_layers M2-M7
set clock_layers M4-M7

# Finish
# Fill keeps the threshold of the cells beside it, so every threshold
# has its fillers.
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
