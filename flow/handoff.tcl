source flow/settings.tcl
source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]

# CORNER
# One corner per session. With the slow corner loaded beside it, the fast model took the slow corner's
# minimum period, which hides hold and period misses at the chip.
set sram_corners [dict create $slow_corner $slow_corner typ_1p20V_25C typ_1p20V_25C $fast_corner $sram_fast_corner]
# Each SPEF file carries its corner's capacitance factor in its unit.
set capacitance_units [dict create $slow_corner $capacitance_scale(slow) typ_1p20V_25C $capacitance_scale(typical) \
    $fast_corner $capacitance_scale(fast)]
if {![dict exists $sram_corners $corner]} {
    error "no views are written for corner $corner"
}

set_thread_count 4
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/final.odb

# ABSTRACT AND NETLIST
# Neither depends on the corner, and only the slow session writes them. Every layer that the block
# uses is closed over the whole die, because the chip crosses it on TopMetal2 alone.
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff_dir/$top.v
}

# PARASITICS
set spef $handoff_dir/${top}_$corner.spef
restore_via_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.nominal
write_scaled_spef $spef.nominal $spef [dict get $capacitance_units $corner]
file delete $spef.nominal
read_spef $spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc constraints/vshader_views.sdc
set_propagated_clock [all_clocks]
puts "VIEWS $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
