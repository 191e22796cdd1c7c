fconfigure stdout -buffersize 1000000
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

if {[catch {

# DESIGN AND LIBRARIES
foreach lef [need IDLE_LEFS] { read_lef $lef }
read_def [need IDLE_DEF]
foreach lib [need IDLE_LIBS] { read_liberty $lib }
set spef [need IDLE_SPEF]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# PORT ENVIRONMENT
# The mode's SDC as it stands, then its clocks and case analysis taken out again: the power check
# keeps only the loads and drivers, and sets the activity of every pin itself, clocks included.
set here [pwd]
cd [need IDLE_ROOT]
source [need IDLE_SDC]
cd $here
set clocks [all_clocks]
if {[llength $clocks]} { delete_clock $clocks }
foreach port [get_ports -quiet {scan_en test_mode}] { unset_case_analysis $port }
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ACTIVITY
set table [open [need IDLE_ACTIVITY]]
set window ""
set nets 0
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} {
        if {[lindex $line 1] eq "window_ns"} { set window [expr {[lindex $line 3] - [lindex $line 2]}] }
        continue
    }
    lassign [split $line \t] net toggles high unknown
    set known [expr {$window - $unknown}]
    # A net unknown throughout the window holds a value the simulation never learnt: it makes no
    # toggle, and its duty is taken as one half.
    set duty [expr {$known > 0 ? $high / $known : 0.5}]
    set activity($net) [list [expr {$toggles / $window}] $duty]
    if {$known <= 0} { set constant($net) 1 }
    incr nets
}
close $table
if {$window eq "" || $window <= 0} { error "the activity table gives no window" }
puts "ACTIVITY $nets nets over [format %.3f $window] ns"

proc plain {object} { string map {\\ {}} [get_full_name $object] }

foreach port [all_inputs] {
    set name [plain $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
set pins 0
set annotated 0
set unknown_pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        incr pins
        set name [plain $net]
        if {[info exists activity($name)]} {
            lassign $activity($name) density duty
            set_power_activity -pins $pin -density $density -duty $duty
            incr annotated
            if {[info exists constant($name)]} { incr unknown_pins }
        } elseif {[llength $missing] < 20} {
            lappend missing [plain $pin]
        }
    }
}
# What the timer took: a pin whose activity is not the one set here counts as not annotated.
set taken 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr taken }
    }
}
puts "PINS $pins annotated $annotated taken $taken unknown_throughout $unknown_pins"
foreach pin $missing { puts "NOT ANNOTATED $pin" }

# POWER
# Each leaf instance, summed; the SRAMs (RM_IHPSG13_*) and the registers apart.
set output [open [need IDLE_INSTANCES] w]
puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set sum {internal 0.0 switching 0.0 leakage 0.0 total 0.0 macro 0.0 sequential 0.0}
foreach inst [all_registers -cells] { set register([plain $inst]) 1 }
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set name [plain $inst]
    set values [sta::instance_power $inst [sta::cmd_scene]]
    lassign $values internal switching leakage total
    puts $output [join [list $name [get_property $inst ref_name] {*}$values] \t]
    foreach key {internal switching leakage total} { set sum($key) [expr {$sum($key) + [set $key]}] }
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        set sum(macro) [expr {$sum(macro) + $total}]
    } elseif {[info exists register($name)]} {
        set sum(sequential) [expr {$sum(sequential) + $total}]
    }
}
close $output
puts [format "POWER total_mw %.6f internal_mw %.6f switching_mw %.6f leakage_mw %.6f macro_mw %.6f sequential_mw %.6f" \
    [expr {$sum(total) * 1e3}] [expr {$sum(internal) * 1e3}] [expr {$sum(switching) * 1e3}] \
    [expr {$sum(leakage) * 1e3}] [expr {$sum(macro) * 1e3}] [expr {$sum(sequential) * 1e3}]]
report_power -digits 6

} message]} { puts "Error: $message"; exit 1 }
puts "IDLE POWER SCRIPT FINISHED"
