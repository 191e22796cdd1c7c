source flow/settings.tcl
source flow/common.tcl
open_stage 7_resize

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Port and repair buffers join the supply nets too.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 8_detail
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 8_detail
