source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# INPUTS
# The clock-gate enables that the ECO's patch reconnects, timed on the routed database with its
# extraction, setup at the slow corner and hold at the fast one.
set patch $build_dir/eco_patch.tcl
if {![file exists $build_dir/final.odb] || ![file exists $patch]} {
    puts "FAIL enable report: $build_dir/final.odb or $patch does not exist"
    exit 1
}
set gates {}
set channel [open $patch]
foreach line [split [read $channel] \n] {
    if {[regexp {^eco_connect \{([^\}]+)\} GATE } $line -> gate]} {
        lappend gates $gate
    }
}
close $channel
if {![llength $gates]} {
    puts "FAIL enable report: the patch reconnects no clock-gate enable"
    exit 1
}

set ::clock_tree_built 1
set threads 6
open_stage_corners final
set_propagated_clock [all_clocks]
extract_as_signoff $build_dir/enable_report.spef {slow slow fast fast}

# SLACK
# An enable can end paths of several groups, such as a crossing's maximum delay and the clock's own.
proc worst_slack_to {pin delay corner} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 8] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set rows {}
foreach gate $gates {
    set pin [get_pins -quiet $gate/GATE]
    if {![llength $pin]} {
        puts "FAIL enable report: no pin $gate/GATE"
        exit 1
    }
    set setup [worst_slack_to $pin max slow]
    set hold [worst_slack_to $pin min fast]
    if {$setup eq "" || $hold eq ""} {
        puts "FAIL enable report: $gate/GATE is not timed"
        exit 1
    }
    lappend rows [list $gate $setup $hold]
}

set failures 0
puts "ENABLES [llength $rows] clock-gate enables of the ECO, setup at slow and hold at fast (ns)"
foreach row [lsort -real -index 1 $rows] {
    lassign $row gate setup hold
    puts [format "  %-58s %7.3f %7.3f" $gate $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr failures
    }
}
if {$failures} {
    puts "FAIL enable report: $failures enables with negative slack"
    exit 1
}
puts "PASS enable report"
