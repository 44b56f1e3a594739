# Stage setup

source [file dirname [info script]]/settings.tcl
set lib_dir $platform_dir/lib/NLDM

# Read the slow corner
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the first stage only
proc read_views {} {
    global platform_dir vt_list macro_cells
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_*.lef]
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Report setup at the slow corner
proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage/timing.rpt
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [worst_slack -max] [total_negative_slack -max]]
}

# Set the wire model and the routing layers
proc set_layers {} {
    global platform_dir top_layer_resistance signal_layers clock_layers
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $top_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
