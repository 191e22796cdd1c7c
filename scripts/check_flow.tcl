source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_stage_corners final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set failures 0

proc verdict {name passed text} {
    global failures
    puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr failures
    }
}

# PLACEMENT
# check_placement stops the script on an illegal cell or macro, which fails the check.
check_placement
set outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            incr outside
        }
    }
}
verdict macros [expr {$outside == 0}] "$outside macros outside the die"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict supplies [expr {$unconnected == 0}] "$unconnected supply pins unconnected"

# LOADS
# Port B of each register-file SRAM only takes the write, so its read data has no load by design.
# From release 1.1 the spare gates of the ECO, named spare_*, have open outputs too.
set unloaded_allowed {RM_IHPSG13_2P_512x32_c2_bm_bist/B_DOUT*}
set spares_allowed {spare_*}
set unloaded {}
set allowed 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads} {
            continue
        }
        set pin [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $unloaded_allowed {
            if {[string match $pattern $pin]} {
                set matched 1
            }
        }
        foreach pattern $spares_allowed {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {$matched} {
            incr allowed
        } else {
            lappend unloaded "[$inst getName] ($pin)"
        }
    }
}
verdict loads [expr {[llength $unloaded] == 0}] [format "%d outputs without a load%s, %d allowed (%s, %s)" \
    [llength $unloaded] [expr {[llength $unloaded] ? ": [join [lrange $unloaded 0 9] {, }]" : ""}] $allowed \
    $unloaded_allowed $spares_allowed]

# ROUTING
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict routed [expr {$unrouted == 0}] "$unrouted signal nets with pins and no wire"

set drc_report $build_dir/11_route_drc.rpt
set markers -1
if {[file exists $drc_report]} {
    set markers 0
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $channel
}
verdict router-drc [expr {$markers == 0}] [expr {$markers < 0 ? "no router report" : "$markers markers"}]

# TIMING ON EXTRACTED WIRES
# The ports' delays follow the mean clock arrival when the constraints are read, so they are read
# again on the extracted wires, as the hand-off views and sign-off read them.
extract_as_signoff $build_dir/check_flow.spef {slow slow fast fast}
read_constraints
set_propagated_clock [all_clocks]
# check_setup warns with counts and prints nothing when the constraints have no gap.
with_output_to_variable gaps { check_setup -unconstrained_endpoints -no_clock -loops }
set gaps [string trim [join [lsearch -all -inline -not [split $gaps \n] {\[INFO*}] \n]]
verdict constrained [expr {$gaps eq ""}] [expr {$gaps eq "" ? "no unconstrained endpoint, unclocked register or loop" : [join [split $gaps \n] "; "]}]
set setup [worst_slack -max]
verdict setup [expr {$setup >= 0}] [format "worst %.3f ns, both corners" $setup]
set hold [worst_slack -min]
verdict hold [expr {$hold >= 0}] [format "worst %.3f ns, both corners" $hold]
foreach corner {slow fast} {
    puts [format "FLOW slack %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

if {$failures} {
    puts "FLOW CHECK FAILED: $failures checks"
    exit 1
}
puts "FLOW CHECK PASSED"
