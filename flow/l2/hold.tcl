# HOLD ON EXTRACTED WIRES
# The global routes overstate some long nets to the register-file SRAMs' data pins, so their hold
# repair kept too little. B_DIN[24] of copy B, component 0, read 0.28 ns of fast hold on the global
# routes and 0.05 ns once extracted, because its 380 fF net came out faster than estimated. Hold is
# repaired again on the extracted wires, at the SRAM input pins and at the first flop of each scan
# chain alone, through a hold uncertainty on their clock pins, and only the new buffers are placed
# and routed. A margin on every endpoint would take some 1,300 buffers for register paths that the
# earlier repair left at 0.10 ns.
set hold_target 0.12
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The ports' delays follow the mean clock arrival at the time the constraints are read, which was
# before the tree's wires were extracted. Read again now, as a stand-alone session of the hand-off
# views and sign-off read them, they take about 0.07 ns of hold from the paths out of scan_in.
read_constraints
set_propagated_clock [all_clocks]

set scan_entry_clocks {}
set channel [open $build_dir/scan_chains.txt]
set lines [split [read $channel] \n]
close $channel
foreach line $lines previous [concat {{}} $lines] {
    if {[string match "chain *" $previous]} {
        lappend scan_entry_clocks [get_pins -of_objects [get_cells $line] -filter "name == CLK"]
    }
}
if {[llength $scan_entry_clocks] != 17} {
    error "expected 17 scan chain entries, found [llength $scan_entry_clocks]"
}
set hold_pins [concat $sram_clock_pins $scan_entry_clocks]

remove_fillers
global_route -start_incremental

# SETUP ON EXTRACTED WIRES
# The extracted wires took about 0.09 ns more from a lane's half-product path than the global routes
# had shown, and the flow check read -0.007 ns on it at the slow corner, so setup is repaired once
# more on them, to a small margin, ahead of the hold repair.
repair_timing -setup -setup_margin 0.05

set_clock_uncertainty -hold $hold_target $hold_pins
repair_timing -hold -hold_margin 0.0
unset_clock_uncertainty -hold $hold_pins
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/11_route_congestion.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# This route is the one handed off, so its markers replace those of the first route in the report
# that the flow check reads.
set drc_report $build_dir/11_route_drc.rpt
file delete $drc_report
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
puts "ROUTER DRC after the hold repair $markers markers"
puts "ANTENNAS after the hold repair [check_antennas] nets"

save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
extract_as_signoff $build_dir/final.spef {slow slow fast fast}
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
