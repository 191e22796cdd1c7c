source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/ringreset_procs.tcl
set threads 8
set ::clock_tree_built 1

# SHIFT MODE
# The functional stage times and repairs the ECO under the functional constraints alone. In test
# mode the reset pins reach the ring logic through the synchronizers' bypass, and the new flops join
# the ring_clk chain, so this stage times the ECO under the shift constraints, mends the new nets,
# and writes the final database.
set_thread_count $threads
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_libs($corner)
    foreach lib $sram_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/ringreset_func.odb
source $rc_settings
read_sdc constraints/vshader_shift.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/ringreset_func.spef.$corner
}

proc report_shift {name} {
    puts "SHIFT $name"
    report_worst_slack -max -digits 3
    foreach corner {slow fast} {
        puts "shift hold at $corner"
        report_checks -path_delay min -corner $corner -format slack_only -digits 3
    }
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
}

report_shift "before repair"

# The cells of 1.2 stay as they are, so only the ECO's cells and nets may change.
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $build_dir/ringreset_start_cells.txt]
set start_insts [split [string trim [read $channel]] \n]
close $channel
foreach name $start_insts {
    set in_start($name) 1
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isFiller]} {
        set start_place($name) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# No cell of the start may move, change or go in this stage either.
proc check_start_cells {when} {
    global block start_place
    set changed {}
    foreach name [array names start_place] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name (removed)"
        } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
            lappend changed "$name ($start_place($name) to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient])"
        }
    }
    if {[llength $changed]} {
        error "start cells changed $when: [join [lsort $changed] {, }]"
    }
}

# The worst shift paths of the start do not pass the ECO's cells and may not change, so the ECO is
# judged by the slack through the pins of its own cells. Release 1.2 signed off shift setup at
# +0.656 ns, and the target leaves room for the flow's lighter derate.
proc eco_slack {direction} {
    global block in_start
    set worst inf
    foreach inst [$block getInsts] {
        if {[info exists in_start([$inst getName])] || [[$inst getMaster] isFiller]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set slack [get_property $pin slack_$direction]
            if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set setup_target 0.70
set hold_target 0.05
set setup [eco_slack max]
set hold [eco_slack min]
puts [format "SHIFT ECO cells before repair: worst setup slack %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < $setup_target || $hold < $hold_target} {
    take_out_fill
    hold_start_cells 1
    global_route -start_incremental
    if {$setup < $setup_target} {
        repair_timing -setup -setup_margin $setup_target
        check_start_cells "by the setup repair"
    }
    if {$hold < $hold_target} {
        repair_timing -hold -hold_margin $hold_target
        check_start_cells "by the hold repair"
    }
    legalize
    check_start_cells "by the legalizer"
    global_route -end_incremental -congestion_report_file $build_dir/ringreset_shift_congestion.rpt
    hold_start_cells 0
    route_and_extract shift
} else {
    puts "SHIFT no repair needed"
}

set added 0
foreach inst [$block getInsts] {
    if {![info exists in_start([$inst getName])] && ![[$inst getMaster] isFiller]} {
        incr added
    }
}
puts "ECO CELLS $added added in both stages"
puts [format "SHIFT ECO cells final: worst setup slack %.3f ns, hold %.3f ns" [eco_slack max] [eco_slack min]]

save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
extract_as_signoff $build_dir/final.spef {slow slow fast fast}
report_shift final
