# LIBRARIES
set top vshader_l2
# Other jobs share the machine, so the derivative keeps to six threads whatever FLOW_THREADS says.
set threads 6

# FLOORPLAN
# First pass from the estimate: 0.75 mm2 of placed cells and 1.69 mm2 of SRAM at 62% and 1.3:1.
set core_width 2260.0
set core_height 1740.0
