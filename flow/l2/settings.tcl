# LIBRARIES
set top vshader_l2
# The derivative keeps to six threads whatever FLOW_THREADS says, since its results repeat exactly only
# at a fixed thread count.
set threads 6

# FLOORPLAN
# Core from the placed area of the first pass at LANES = 2 (2.561 mm2 of cells and SRAM) at 62% and
# 1.3:1, 2317 x 1782.5 um, taken as 471 rows and the width that keeps 1.3:1 on the site grid. The
# register-file columns then leave a centre of about 944 um for the two lanes, and the store stacks
# about 746 um between them for the sequencer and the ring node.
set core_width 2314.5
set core_height 1780.4

# MACROS
# With the lanes halved, the placer packed the operand logic against the mouths of the register-file
# channels, and the first global route ran 397 tracks over the adjusted capacity there (x/y mouth of
# copy A, 125% of what detailed routing can fill). Logic is thinned to 30% for 140 um in front of each
# mouth, 20 um above and below it.
set mouth_depth 140.0
set mouth_margin 20.0
set mouth_density 30.0

# ROUTE
# Hold at the SRAM input pins is repaired once more on the extracted wires (flow/l2/hold.tcl).
set route_hook flow/l2/hold.tcl
