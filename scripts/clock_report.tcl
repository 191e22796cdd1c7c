source flow/settings.tcl
source flow/common.tcl

# INPUTS
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set clock clk
if {![file exists $build_dir/$stage.odb]} {
    puts "FAIL clock report: $build_dir/$stage.odb does not exist"
    exit 1
}

# TIMING
# Registers are timed at the slow corner with the tree propagated, the port budgets following it.
set ::clock_tree_built 1
set threads 6
open_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_as_signoff $build_dir/clock_report.spef {"" slow}
} else {
    estimate_parasitics -placement
}

# SINKS
# Every register and SRAM clock pin on the clock, from the arrival that the timer gives it. The
# clock reports of the tools take clock gate pins and their own skew model, which misleads here.
set flop_pins {}
foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    if {![[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
        lappend flop_pins $pin
    }
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
            && ![string match *BIST* [[$iterm getMTerm] getName]]} {
            lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late > 1e10} {
            puts "FAIL clock report: no clock arrives at [get_full_name $pin]"
            exit 1
        }
        lappend values $late
    }
    return $values
}

set flops [arrivals $flop_pins]
set srams [arrivals $sram_pins]
if {[llength $flops] < 1000 || [llength $srams] != 20} {
    puts "FAIL clock report: [llength $flops] register and [llength $srams] SRAM clock pins found on $clock"
    exit 1
}

proc mean {values} {
    expr "([join $values +]) / double([llength $values])"
}
set all [concat $flops $srams]
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
set flop_mean [mean $flops]
set flop_spread [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
set sram_lead_min [expr {$flop_mean - [tcl::mathfunc::max {*}$srams]}]
set sram_lead_max [expr {$flop_mean - [tcl::mathfunc::min {*}$srams]}]

# REPORT
puts [format "CLOCK %s at %s, %s parasitics, late arrivals with derates" $clock $stage [expr {$routed ? "extracted" : "placement"}]]
puts [format "  %-32s %8s" "figure" "ns"]
puts [format "  %-32s %8.3f" "register arrival, mean ([llength $flops])" $flop_mean]
puts [format "  %-32s %8.3f" "register arrival, spread" $flop_spread]
puts [format "  %-32s %8.3f to %.3f" "SRAM clock lead on the mean" $sram_lead_min $sram_lead_max]
puts [format "  %-32s %8.3f  limit %.3f" "insertion delay, all sinks" $insertion $insertion_limit]
puts [format "  %-32s %8.3f  limit %.3f" "skew, all sinks" $skew $skew_limit]

set failed 0
if {$insertion > $insertion_limit} {
    puts [format "FAIL insertion delay %.3f ns over %.3f ns" $insertion $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.3f ns over %.3f ns" $skew $skew_limit]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS clock report"
