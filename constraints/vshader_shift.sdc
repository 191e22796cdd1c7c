# CLOCKS
# The tester shifts both domains at 25 MHz, still from unrelated sources.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# MODE
# Shift holds scan_en high, so every flop takes its scan input, every clock gate is open and the SRAM enables are off.
set_case_analysis 1 [get_ports scan_en]
# In test mode the registers take their resets straight from rst_n and ring_rst_n, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
source constraints/vshader_common.sdc

set_load 0.020 [all_outputs]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# SCAN CHAINS
set_input_delay {*}$core_arrival -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_arrival -max 10.0 [get_ports scan_in[16]]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports scan_in[16]]
set_output_delay {*}$ring_arrival -max 10.0 [get_ports scan_out[16]]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports scan_out[16]]

# FUNCTIONAL PORTS
set_input_delay {*}$core_arrival -max 10.0 [get_ports {scan_en test_mode attr_valid attr_data[*] vary_ready}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_en test_mode attr_valid attr_data[*] vary_ready}]
set_output_delay {*}$core_arrival -max 10.0 [get_ports {attr_ready vary_valid vary_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {attr_ready vary_valid vary_data[*]}]
set_input_delay {*}$ring_arrival -max 10.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max 10.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]
