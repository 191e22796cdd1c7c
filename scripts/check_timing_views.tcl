set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set top [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "vshader"}]
set output_load 0.020                          ;# pF, as on the varying stream
set failures 0

proc verdict {name passed text} {
    puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# A missing view fails the check rather than skipping it.
foreach corner $corners {
    if {![file exists $handoff_dir/${top}_$corner.lib]} {
        puts "FAIL input            $handoff_dir/${top}_$corner.lib does not exist"
        exit 1
    }
}

# VIEWS
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $handoff_dir/${top}_$corner.lib
}
foreach corner $corners {
    if {![llength [get_libs -quiet ${top}_$corner]]} {
        puts "FAIL library          $handoff_dir/${top}_$corner.lib does not hold library ${top}_$corner"
        exit 1
    }
}
set library ${top}_[lindex $corners 0]

# HARNESS
# The block stands alone in a netlist of its own, each pin on a port of the same name.
set declarations {}
set connections {}
foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus_bit]} {
        continue
    }
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set bits [llength [lsort -unique [lmap bit [get_lib_pins $library/$top/$name\[*\]] { get_name $bit }]]]
        set range "\[[expr {$bits - 1}]:0\] "
    }
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set harness [file tempfile harness_file .v]
puts $harness "module ${top}_views ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] {, }]);"
puts $harness [join $declarations \n]
puts $harness "  $top block ([join $connections {, }]);"
puts $harness "endmodule"
close $harness
read_verilog $harness_file
file delete $harness_file
link_design ${top}_views

set period 7.5
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock clk [get_ports {attr_valid attr_data[*]}]
set_output_delay 0.0 -clock clk [get_ports {vary_valid vary_data[*]}]
set_load $output_load [get_ports {vary_valid vary_data[*]}]

proc arrival {path_end} {
    get_property [lindex [get_property $path_end points] end] arrival
}

# ARCS
# With zero port delays and the clock straight from its port, the slack at attr_data[0] gives its
# setup and hold times. The minimum period is the view's own, from the worst path inside the block.
set late {}
set early {}
set minimum_period {}
foreach corner $corners {
    dict set late $corner [arrival [find_timing_paths -to [get_ports vary_data[0]] -path_delay max -scenes $corner]]
    dict set early $corner [arrival [find_timing_paths -to [get_ports vary_data[0]] -path_delay min -scenes $corner]]
    set setup [expr {$period - [get_property [find_timing_paths -to [get_pins block/attr_data[0]] -path_delay max -scenes $corner] slack]}]
    set hold [expr {-[get_property [find_timing_paths -to [get_pins block/attr_data[0]] -path_delay min -scenes $corner] slack]}]
    sta::with_output_to_variable text [list report_check_types -min_period -verbose -scenes $corner]
    if {![regexp {Pin: (\S+).*?(-?[\d.]+)\s+min period} $text -> clock_pin least]} {
        puts "FAIL min period      no minimum period in the $corner view"
        exit 1
    }
    dict set minimum_period $corner [expr {-$least}]
    puts "ARCS $corner"
    puts [format "  clk to vary_data\[0\]  %6.3f ns late  %6.3f ns early  (%.3f pF)" \
        [dict get $late $corner] [dict get $early $corner] $output_load]
    puts [format "  attr_data\[0\]         %6.3f ns setup %6.3f ns hold" $setup $hold]
    puts [format "  minimum period        %6.3f ns at %s" [dict get $minimum_period $corner] $clock_pin]
}

# CORNER ORDER
# A view written with the slow corner loaded beside it can take that corner's figures.
foreach {name times} [list "order late" $late "order early" $early "order period" $minimum_period] {
    set slow [dict get $times [lindex $corners 0]]
    set typical [dict get $times [lindex $corners 1]]
    set fast [dict get $times [lindex $corners 2]]
    verdict $name [expr {$fast < $typical && $typical < $slow}] \
        [format "fast %.3f, typical %.3f, slow %.3f ns" $fast $typical $slow]
}

if {$failures} {
    puts "TIMING VIEWS CHECK FAILED $failures"
    exit 1
}
puts "TIMING VIEWS CHECK PASSED"
