# Synthesis of the block

source $::env(FLOW_DIR)/settings.tcl
set out $build_dir/synth
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, one file a cell group and threshold
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}

# Read the macros last, because the first file sets the time unit
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_*.lef]
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Bar cells that the layout does not take
set_dont_use $dont_use_cells

# Keep flops on the first threshold
foreach vt [lrange $vt_list 1 end] {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    set_dont_use -quiet [list *DFF*_ASAP7_75t_$tag *DHL*_ASAP7_75t_$tag *DLL*_ASAP7_75t_$tag]
}

# Price leakage, so that the fastest threshold goes only where it pays
set_layout_estimate -figures [list leak_price $synth_leak_price]

# Keep registers by their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -parameter KERNELS=$kernels {*}$::env(RTL_FILES)
link_design

# Keep the kit clock gates that the RTL places
set_dont_touch [get_cells -hierarchical *.u_icg]

read_sdc -read_dir $::env(SIGNOFF_HELPER_DIR) $::env(SDC_FILE)

synthesize -effort $synth_effort -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$design.v
