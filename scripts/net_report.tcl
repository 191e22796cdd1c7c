source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set sdc [expr {[info exists ::env(NET_REPORT_SDC)] ? $::env(NET_REPORT_SDC) : $sdc_func}]
set report_file [expr {[info exists ::env(NET_REPORT_FILE)] ? $::env(NET_REPORT_FILE) : "build/handoff/net_report.txt"}]

# ROUTED DESIGN, SLOW AND FAST CORNERS
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_libs($corner)
    foreach lib $sram_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
source $rc_settings
extract_as_signoff $build_dir/net_report.spef {slow slow fast fast}

# CONSTRAINTS, EXCEPTIONS HELD BACK
# The clocks are propagated and the port budgets count from the tree, as at sign-off. Every exception
# of the constraints is held back while they are read and set afterwards, so that the endpoints are
# timed without and then with them. The report fails unless both give the same slack.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
set held {}
foreach command $exception_commands {
    rename $command held_$command
    proc $command {args} "lappend ::held \[list held_$command {*}\$args\]"
}
set ::clock_tree_built 1
read_sdc $sdc
foreach command $exception_commands {
    rename $command {}
    rename held_$command $command
}
set held [lmap exception $held { lreplace $exception 0 0 [string range [lindex $exception 0] 5 end] }]
set_propagated_clock [all_clocks]

set failures {}

proc endpoint_kind {pin} {
    set cell [get_property [$pin instance] ref_name]
    if {[string match sg13g2_slgcp* $cell]} {
        return "clock gate enable"
    } elseif {[string match RM_IHPSG13* $cell]} {
        return "SRAM [get_property $pin lib_pin_name]"
    }
    return "register"
}

# {endpoint {kind slack}}: the worst path through the nets to each timing endpoint.
proc endpoints {nets side corner} {
    set found {}
    foreach path [find_timing_paths -through $nets -path_delay $side -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        dict set found [get_full_name $pin] [list [endpoint_kind $pin] [get_property $path slack]]
    }
    return $found
}

# Setup at the slow corner and hold at the fast one, for every endpoint of the group.
proc time_group {nets} {
    list [endpoints $nets max slow] [endpoints $nets min fast]
}

# ENDPOINT GROUPS
# A group that matches no net or reaches nothing fails, so that a renamed register is not read as a pass.
set groups [list \
    "stall register" u_stall.stall_register [get_nets u_stall.stall_register] \
    "constant broadcast register" u_operand.constant* [get_nets u_operand.constant*]]
set free {}
foreach {title pattern nets} $groups {
    if {![llength $nets]} {
        puts "NET REPORT FAIL: $title matches no net"
        exit 1
    }
    dict set free $title [time_group $nets]
}

foreach exception $held {
    {*}$exception
}
set timed {}
foreach {title pattern nets} $groups {
    dict set timed $title [time_group $nets]
}

# REPORT
set lines {}
lappend lines "NET REPORT of the stall and constant-broadcast nets, $build_dir/final.odb, functional mode"
lappend lines "Extracted wires. Setup at the slow corner (1.08 V, 125 C), hold at the fast corner (1.32 V, -40 C)."
foreach {title pattern nets} $groups {
    lassign [dict get $timed $title] setup hold
    if {![dict size $setup]} {
        lappend failures "$title reaches no endpoint"
        continue
    }
    set kinds {}
    dict for {pin figures} $setup {
        lassign $figures kind slack
        if {![dict exists $hold $pin]} {
            lappend failures "$title: no hold path to $pin"
            continue
        }
        set early [lindex [dict get $hold $pin] 1]
        if {![dict exists $kinds $kind]} {
            dict set kinds $kind [list 0 $slack $early]
        }
        lassign [dict get $kinds $kind] count worst_setup worst_hold
        dict set kinds $kind [list [incr count] [expr {min($worst_setup, $slack)}] [expr {min($worst_hold, $early)}]]
    }
    set least_setup [tcl::mathfunc::min {*}[lmap {kind figures} $kinds { lindex $figures 1 }]]
    set least_hold [tcl::mathfunc::min {*}[lmap {kind figures} $kinds { lindex $figures 2 }]]
    lappend lines ""
    set net_count [expr {[llength $nets] == 1 ? "1 net" : "[llength $nets] nets"}]
    lappend lines "$title ($pattern): $net_count, [dict size $setup] endpoints"
    lappend lines [format "  %-28s %7s %12s %12s" endpoint count "setup (ns)" "hold (ns)"]
    foreach kind [lsort [dict keys $kinds]] {
        lassign [dict get $kinds $kind] count worst_setup worst_hold
        lappend lines [format "  %-28s %7d %12.3f %12.3f" $kind $count $worst_setup $worst_hold]
    }
    lappend lines [format "  %-28s %7d %12.3f %12.3f" worst [dict size $setup] $least_setup $least_hold]
    if {$least_setup < 0} {
        lappend failures "$title: negative setup slack"
    }
    if {$least_hold < 0} {
        lappend failures "$title: negative hold slack"
    }
}

# EXCEPTIONS
set changed {}
foreach {title pattern nets} $groups {
    foreach side {0 1} name {setup hold} {
        set before [lindex [dict get $free $title] $side]
        set after [lindex [dict get $timed $title] $side]
        if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
            lappend changed "$title $name endpoints"
            continue
        }
        dict for {pin figures} $after {
            if {abs([lindex $figures 1] - [lindex [dict get $before $pin] 1]) > 1e-4} {
                lappend changed "$title $name slack at $pin"
                break
            }
        }
    }
}
lappend lines ""
if {[llength $changed]} {
    lappend failures "an exception applies: [join $changed {, }]"
} else {
    lappend lines "No timing exception applies to these paths: timed without the [llength $held] exceptions of the"
    lappend lines "constraints, every endpoint above had the same setup and hold slack."
}

foreach failure $failures {
    lappend lines "NET REPORT FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "NET REPORT FAILED" : "NET REPORT PASS"}]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
