# LIBRARIES
set top vshader
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib
set rc_settings $platform_dir/setRC.tcl

set srams {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
# SRAM views come from the kit. The platform's copies of the single-port Liberty files give A_DOUT a
# capacitance limit of 6.4e-14 pF, which no net meets, where the kit's give 0.064 pF.
set sram_lefs [lmap sram $srams { string cat $sram_dir/lef/$sram.lef }]
set sram_libs(slow) [lmap sram $srams { string cat $sram_dir/lib/${sram}_$slow_corner.lib }]
set sram_libs(fast) [lmap sram $srams { string cat $sram_dir/lib/${sram}_$sram_fast_corner.lib }]

# The kit bars these from synthesis and repair. Clock gates are instantiated by hand.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# FLOW_THREADS lowers the thread count where other jobs share the machine.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# PATHS
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist $build_dir/synth.v
set sdc_func constraints/vshader.sdc

# FLOORPLAN
# Core from the placed area of the full netlist (2.823 mm2 of cells and SRAM) at 62% and 1.3:1.
set core_width 2433.0
set core_height 1871.0
set core_margin 10.0                           ;# least, die edge to rows
set site CoreSite

# TRACKS
# Cell pins sit on a 0.48 um grid across and 0.42 um along the rows, off the layers' own pitches.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# MACROS
set register_channel 80.0                      ;# facing rows x and y, z and w
set register_gap 10.0                          ;# back-to-back rows y and z
# The instruction store's words leave the fetch channel sideways into the sequencer. With both stores
# facing into it, 60 um ran 759 tracks over the adjusted capacity at a trial global route, 100 um 70.
set fetch_channel 100.0                        ;# under the instruction store
set macro_halo 3.0                             ;# rows cut around every macro

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_edge_clearance 20.0                    ;# from a macro's edge to the first pin
set pin_edges {
    west  {attr_}
    east  {vary_}
    north {ring_in_ ring_out_}
    south {scan_in rst_n ring_rst_n ring_clk clk scan_en test_mode scan_out}
}
set south_pin_pitch 10.0

# POWER GRID
set rail_width 0.44
# Metal5 straps lie midway between two rails. One over a rail would block that rail's via stacks to
# TopMetal1, or short them, along its whole length.
set strap_m5_width 2.2
set strap_m5_pitch 75.6                        ;# 20 rows
set strap_m5_offset 20.79                      ;# 5.5 rows from the core's bottom rail
set strap_tm1_width 3.0
set strap_tm1_pitch 75.6
set strap_tm1_offset 30.0
# Over an SRAM the straps must cross both the periphery (bottom 39 um, VDD!) and the array (VDDARRAY!).
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# PLACEMENT
set place_density 0.60

# PARASITICS
# The kit's extraction rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, and the flow's own timing after routing does the same.
set capacitance_scale(slow) 1.12
set capacitance_scale(typical) 1.0
set capacitance_scale(fast) 0.88

# DERIVATIVE
# FLOW_VARIANT names a derivative, such as l2 for vshader_l2, whose settings in flow/VARIANT/ follow
# and override these.
if {[info exists ::env(FLOW_VARIANT)]} {
    source flow/$::env(FLOW_VARIANT)/settings.tcl
}
