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

# The database keeps the platform's estimate of 2 ohms a via cut, which extraction would take. The
# technology LEF gives 20 ohms on Via1 to Via4, as sign-off reads them, so its values go back in.
proc restore_via_resistance {} {
    set tech [ord::get_db_tech]
    set channel [open $::tech_lef]
    set layer NULL
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*END\s+\S+\s*$} $line]} {
            set layer NULL
        } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
        }
    }
    close $channel
}

# A copy of a nominal SPEF whose capacitance unit carries a corner's factor.
proc write_scaled_spef {nominal scaled factor} {
    set input [open $nominal]
    set output [open $scaled w]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $output "*C_UNIT $factor PF"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
}

# Routed wires extracted as sign-off extracts them. Each timing corner (slow, fast, or the one corner of
# a session that names none) reads the SPEF scaled for its role.
proc extract_as_signoff {spef roles} {
    restore_via_resistance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach {corner role} $roles {
        write_scaled_spef $spef $spef.$role $::capacitance_scale($role)
        if {$corner eq ""} {
            read_spef $spef.$role
        } else {
            read_spef -corner $corner $spef.$role
        }
    }
}
