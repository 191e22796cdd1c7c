source flow/settings.tcl
source flow/common.tcl
open_stage 6_global
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets its own buffer, so the neighbours see one known load and drive.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design

estimate_parasitics -placement
report_stage 7_resize
save_stage 7_resize
