source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set threads 6
set ::clock_tree_built 1
open_stage_corners 10_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# Each instruction store faces the 100 um fetch channel alone, and the constant store below it faces
# the stream band, so about 200 SRAM pins leave through each channel mouth. Metal3 and Metal5 run
# across the channels and keep most of their tracks. The usual 0.5 and 0.15 still overflowed the
# register-file channels, by one or two tracks an edge.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# GLOBAL ROUTE
# Without -allow_congestion the route stops the stage on any overflow.
global_route -congestion_report_file $build_dir/11_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off extracts about 11% more capacitance than these estimates, which put two SRAM outputs of the
# constant store over their 64 fF limit, so repair keeps a margin.
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.0
# Extraction takes 0.05 to 0.1 ns of hold from what the global routes show, so the margin is wider
# here. At the SRAM address and data pins it takes up to 0.14 ns, so their repair aims 0.1 ns further
# out through a hold uncertainty on the SRAM clock pins, which is taken off again after the repair.
set sram_clock_pins [get_pins -quiet {*u_macro/A_CLK *u_macro/B_CLK}]
if {[llength $sram_clock_pins] != 20} {
    error "expected 20 SRAM clock pins, found [llength $sram_clock_pins]"
}
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin 0.15
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/11_route_congestion.rpt

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/11_route_congestion.rpt

# FILL
# Plain fill cells only, placed ahead of detailed routing. The kit's decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins left unconnected"
}

# DETAILED ROUTE
set drc_report $build_dir/11_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $channel
}
puts "ROUTER DRC $markers markers"
set antennas [check_antennas]
puts "ANTENNAS $antennas nets"

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_as_signoff $build_dir/final.spef {slow slow fast fast}
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# DERIVATIVE STEPS
# A derivative can name a script of its own in route_hook, run once the routed design is extracted.
if {[info exists route_hook]} {
    source $route_hook
}
