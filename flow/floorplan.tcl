source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_timing_views
read_verilog $netlist
link_design $top
read_constraints

# DIE AND ROWS
# The core is a whole number of sites and rows, and its corner lies on the site and row grid of the die,
# which also holds the track pitches.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_row $found
    }
}
set site_width [expr {double([$site_row getWidth]) / $micron}]
set row_height [expr {double([$site_row getHeight]) / $micron}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $sites * $site_width}]
set core_top [expr {$core_bottom + $rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -x_offset 0 -y_pitch $track_pitch_y -y_offset 0
}
make_tracks TopMetal1

set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage 1_floorplan
save_stage 1_floorplan
