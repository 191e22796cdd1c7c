set mode $::env(HANDOFF_MODE)
set sdc $mode.sdc
set top [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "vshader"}]
set corners {slow_1p08V_125C fast_1p32V_m40C}
set tolerance 0.010                            ;# ns, against the flow's own figures
set failures 0

proc verdict {name passed text} {
    puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc give_up {text} {
    puts "FAIL $text"
    puts "HANDOFF TIMING CHECK FAILED ($::mode)"
    exit 1
}

# INPUTS
# The session runs in a folder that holds only the hand-off views and the kit's libraries, in lib/slow
# and lib/fast, so a constraint that names anything else fails here.
foreach file [list $top.v $sdc {*}[lmap corner $corners { string cat ${top}_$corner.spef }]] {
    if {![file exists $file]} {
        give_up "input          $file is not in the hand-off folder"
    }
}
define_corners {*}$corners
foreach corner $corners side {slow fast} {
    set libs [glob -nocomplain lib/$side/*.lib]
    if {[llength $libs] != 4} {
        give_up "input          lib/$side holds [llength $libs] Liberty files, not the cells and three SRAMs"
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_verilog $top.v
link_design $top
foreach corner $corners {
    read_spef -corner $corner ${top}_$corner.spef
}

# CONSTRAINTS
# Every command of the file must be a plain SDC command, so that it needs no other file, procedure or
# variable. A name that matches nothing is a fault too.
set channel [open $sdc]
set text [read $channel]
close $channel
set allowed {
    create_clock create_generated_clock group_path set_case_analysis set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_disable_timing set_drive set_driving_cell set_false_path
    set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
    set_sense set_timing_derate
}
set foreign {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set word [lindex [regexp -inline {^\s*([^\s#]\S*)} $command] 1]
    if {$word ne "" && $word ni $allowed} {
        lappend foreign $word
    }
    set command ""
}
set foreign [lsort -unique $foreign]
verdict "sdc commands" [expr {![llength $foreign]}] \
    [expr {[llength $foreign] ? "not SDC: [join $foreign {, }]" : "$sdc holds SDC commands alone"}]

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
    give_up "read_sdc       $error"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
verdict "sdc read" [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? [join [lrange $warnings 0 2] "; "] : "read in a fresh session without warnings"}]

# A clock left ideal would count every budget from the clock pin.
set ideal [lmap clock [all_clocks] { if {[get_property $clock is_propagated]} continue; get_name $clock }]
verdict propagated [expr {![llength $ideal]}] \
    [expr {[llength $ideal] ? "ideal clocks: $ideal" : "every clock propagated"}]

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops
set gaps [string trim [sta::redirect_string_end]]
verdict constrained [expr {$gaps eq ""}] \
    [expr {$gaps eq "" ? "no unconstrained endpoint, unclocked register or loop" : [join [split $gaps \n] "; "]}]

# SLACK
proc worst {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        give_up "slack          no $side path at $corner"
    }
    get_property [lindex $paths 0] slack
}

set setup [worst max slow_1p08V_125C]
set hold [worst min fast_1p32V_m40C]
puts [format "HANDOFF %s setup slow %.3f hold fast %.3f" $mode $setup $hold]
verdict "setup slow" [expr {$setup >= 0}] [format "worst %.3f ns" $setup]
verdict "hold fast" [expr {$hold >= 0}] [format "worst %.3f ns" $hold]

# FLOW FIGURES
# The functional constraints must give the flow's own worst slack on the same database, to the
# picosecond of its report. A miss may stand in signoff/pending under handoff-check, and the row must
# go when nothing misses.
set flow_misses 0
set compared 0
if {[info exists ::env(FLOW_CHECK_LOG)]} {
    set compared 1
    set flow_log $::env(FLOW_CHECK_LOG)
    if {![file exists $flow_log]} {
        give_up "flow figures   $flow_log does not exist"
    }
    set channel [open $flow_log]
    set log [read $channel]
    close $channel
    if {![regexp -line {^FLOW slack slow setup (-?[\d.]+) hold -?[\d.]+} $log -> flow_setup] ||
        ![regexp -line {^FLOW slack fast setup -?[\d.]+ hold (-?[\d.]+)} $log -> flow_hold]} {
        give_up "flow figures   $flow_log has no slack line for each corner"
    }
    foreach name {"setup flow" "hold flow"} ours [list $setup $hold] theirs [list $flow_setup $flow_hold] {
        set difference [expr {round($ours * 1000) - round($theirs * 1000)}]
        set passed [expr {abs($difference) <= round($tolerance * 1000)}]
        puts [format "%-4s %-14s %.3f ns against the flow's %.3f ns, %+d ps" \
            [expr {$passed ? "PASS" : "FAIL"}] $name $ours $theirs $difference]
        if {!$passed} {
            incr flow_misses
        }
    }
}
set listed 0
if {$compared && [info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
    set channel [open $::env(PENDING)]
    set listed [regexp -line {^handoff-check\s} [read $channel]]
    close $channel
}

if {$failures || ($flow_misses && !$listed)} {
    puts "HANDOFF TIMING CHECK FAILED ($mode)"
    exit 1
}
if {$flow_misses} {
    puts "HANDOFF TIMING CHECK OPEN ($mode): the flow's figures are missed, as signoff/pending lists"
    exit 0
}
if {$listed} {
    puts "FAIL pending        signoff/pending lists handoff-check, but nothing misses"
    puts "HANDOFF TIMING CHECK FAILED ($mode)"
    exit 1
}
puts "HANDOFF TIMING CHECK PASSED ($mode)"
