# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# MODE
# Functional mode holds scan_en low, so every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# With test_mode low the registers are reset through the two-flop synchronizers, not straight from the pins.
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
source constraints/vshader_common.sdc

set_load 0.010 [get_ports attr_ready]
set_load 0.020 [get_ports {vary_valid vary_data[*]}]
set_load 0.010 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 0.020 [get_ports scan_out[*]]

# Chains 15 to 0 shift on clk and chain 16 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# ATTRIBUTE STREAM
set_input_delay {*}$core_arrival -max 3.0 [get_ports {attr_valid attr_data[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {attr_valid attr_data[*]}]
set_output_delay {*}$core_arrival -max 3.0 [get_ports attr_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports attr_ready]

# VARYING STREAM
set_input_delay {*}$core_arrival -max 3.4 [get_ports vary_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports vary_ready]
set_output_delay {*}$core_arrival -max 3.4 [get_ports {vary_valid vary_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {vary_valid vary_data[*]}]

# RING
set_input_delay {*}$ring_arrival -max 9.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max 9.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# TEST
set_input_delay {*}$core_arrival -max 3.0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_arrival -min 0.0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$ring_arrival -max 3.0 [get_ports scan_in[16]]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports scan_in[16]]
set_output_delay {*}$core_arrival -max 3.0 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$ring_arrival -max 3.0 [get_ports scan_out[16]]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports scan_out[16]]
