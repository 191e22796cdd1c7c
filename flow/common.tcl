proc read_timing_views {} {
    global cell_libs sram_libs rc_settings
    read_liberty $cell_libs(slow)
    foreach lib $sram_libs(slow) {
        read_liberty $lib
    }
    source $rc_settings
}

# scan_en stays free in the flow, so that it gets a buffer tree and the shift paths get hold repair.
# Sign-off holds it by case analysis in each mode.
proc read_constraints {} {
    global sdc_func
    read_sdc $sdc_func
    unset_case_analysis [get_ports scan_en]
    # With scan_en free the AND gates at scan_out open a path from scan_en to the ports, which exists
    # only in shift mode, where both clocks run at 40 ns and sign-off times it.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

proc open_stage {name} {
    global build_dir threads dont_use signal_layers clock_layers
    set_thread_count $threads
    read_db $build_dir/$name.odb
    read_timing_views
    read_constraints
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_stage {name} {
    puts "STAGE $name"
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
}

# Macro instances whose master matches the pattern, in order of their names.
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [$master getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
