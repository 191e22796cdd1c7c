source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# ROUTED DESIGN, SLOW CORNER
read_liberty $cell_libs(slow)
foreach lib $sram_libs(slow) {
    read_liberty $lib
}
read_db $build_dir/final.odb
source $rc_settings
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# The clocks are propagated and the port budgets count from the tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ENDPOINTS OF ONE NET GROUP
# Every timing endpoint that a path through the nets reaches, with its worst setup slack. The report
# fails when the nets are missing or reach nothing, so that a renamed register is not read as a pass.
proc report_group {title nets} {
    if {[llength $nets] == 0} {
        puts "NET REPORT FAIL: $title matches no net"
        exit 1
    }
    set paths [find_timing_paths -through $nets -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        puts "NET REPORT FAIL: $title reaches no endpoint"
        exit 1
    }
    set kinds {}
    set worst {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set cell [get_property [$pin instance] ref_name]
        if {[string match sg13g2_slgcp* $cell]} {
            set kind "clock gate enable"
        } elseif {[string match RM_IHPSG13* $cell]} {
            set kind "SRAM [get_property $pin lib_pin_name]"
        } else {
            set kind "register"
        }
        dict incr kinds $kind
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    puts ""
    puts "$title: [llength $nets] nets, [llength $paths] endpoints"
    puts [format "  %-28s %9s %12s" "endpoint" "count" "worst (ns)"]
    foreach kind [lsort [dict keys $kinds]] {
        puts [format "  %-28s %9d %12.3f" $kind [dict get $kinds $kind] [dict get $worst $kind]]
    }
    set least [tcl::mathfunc::min {*}[dict values $worst]]
    puts [format "  worst setup slack %.3f ns" $least]
    return $least
}

puts "NET REPORT of $build_dir/final.odb, slow corner, extracted wires, no timing exception on these paths"
set stall [report_group "stall register" [get_nets u_stall.stall_register]]
set broadcast [report_group "constant broadcast register" [get_nets u_operand.constant*]]
if {$stall < 0 || $broadcast < 0} {
    puts "NET REPORT FAIL: negative slack"
    exit 1
}
puts "NET REPORT PASS"
