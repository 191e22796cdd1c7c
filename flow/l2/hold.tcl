# HOLD ON EXTRACTED WIRES
# The global routes overstate some long nets to the register-file SRAMs' data pins, so their hold
# repair kept too little. B_DIN[24] of copy B, component 0, read 0.28 ns of fast hold on the global
# routes and 0.05 ns once extracted, because its 380 fF net came out faster than estimated. Hold is
# repaired again on the extracted wires at the SRAM input pins alone, through a hold uncertainty on
# the SRAM clock pins, and only the new buffers are placed and routed. A margin on every endpoint
# would take some 1,300 buffers for register paths that the earlier repair left at 0.10 ns.
set sram_hold_target 0.12
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

remove_fillers
global_route -start_incremental
set_clock_uncertainty -hold $sram_hold_target $sram_clock_pins
repair_timing -hold -hold_margin 0.0
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/11_route_congestion.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_report $build_dir/12_hold_drc.rpt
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
