source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# INPUTS
# The spare gates that the ECO of release 1.2 connects, timed on the routed database with sign-off's
# extraction, setup at the slow corner and hold at the fast one.
if {![file exists $build_dir/final.odb]} {
    puts "FAIL restart report: $build_dir/final.odb does not exist"
    exit 1
}
set ::clock_tree_built 1
set threads 6
open_stage_corners final
set_propagated_clock [all_clocks]
extract_as_signoff $build_dir/restart_report.spef {slow slow fast fast}

set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend spares [$inst getName]
        }
    }
}
if {![llength $spares]} {
    puts "FAIL restart report: no spare gate drives a net"
    exit 1
}

# SLACK
proc worst_slack_through {pin delay corner} {
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 8] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set rows {}
foreach spare [lsort $spares] {
    foreach pin [get_pins $spare/*] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set setup [worst_slack_through $pin max slow]
        set hold [worst_slack_through $pin min fast]
        if {$setup eq "" || $hold eq ""} {
            puts "FAIL restart report: [get_full_name $pin] is not timed"
            exit 1
        }
        lappend rows [list [get_full_name $pin] $setup $hold]
    }
}

set failures 0
puts "SPARES [llength $spares] rewired spare gates, [llength $rows] inputs, setup at slow and hold at fast (ns)"
foreach row [lsort -real -index 1 $rows] {
    lassign $row pin setup hold
    puts [format "  %-40s %7.3f %7.3f" $pin $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr failures
    }
}

# The worst path through each spare's output, setup at slow and hold at fast
foreach spare [lsort $spares] {
    foreach pin [get_pins $spare/*] {
        if {[get_property $pin direction] eq "output"} {
            report_checks -through $pin -path_delay max -corner slow -format full_clock_expanded -digits 3
            report_checks -through $pin -path_delay min -corner fast -format full_clock_expanded -digits 3
        }
    }
}

if {$failures} {
    puts "FAIL restart report: $failures spare inputs on paths with negative slack"
    exit 1
}
puts "PASS restart report"
