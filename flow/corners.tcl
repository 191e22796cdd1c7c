# The back-end stages time setup at the slow corner and hold at the fast one. Corners must be defined
# before any Liberty file is read, so these stages open their database here and not with open_stage.
proc open_stage_corners {name} {
    global build_dir threads dont_use signal_layers clock_layers cell_libs sram_libs rc_settings
    set_thread_count $threads
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_libs($corner)
        foreach lib $sram_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    source $rc_settings
    read_constraints
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_corners {name} {
    puts "STAGE $name"
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    foreach corner {slow fast} {
        puts "hold at $corner"
        report_checks -path_delay min -corner $corner -format slack_only -digits 3
    }
    report_tns -min -digits 3
}
