source flow/settings.tcl
source flow/common.tcl
open_stage 5_grid

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 6_global
save_stage 6_global
