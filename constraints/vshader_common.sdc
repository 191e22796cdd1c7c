# DRIVERS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CROSSINGS
# Between clk and ring_clk only Gray-coded FIFO pointers, two-flop synchronizers and FIFO words held
# stable by those pointers cross. Bound each direction to one core period, so a pointer or word lands
# within one cycle of the faster clock, and drop hold, which has no meaning between unrelated clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer in each domain,
# so bound their spread to one core period instead of a clocked budget.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers absorb any release time, so removal against the pins is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
