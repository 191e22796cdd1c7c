# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# The timing views are written from the functional constraints with the driving cell left out, because
# some timing model writers count the buffer on the clock pin into every arc. The chip places its own
# driver in front of each pin. The command is stubbed while the main file is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source constraints/vshader.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
