source constraints/vshader.sdc

# A second cycle for the stall register's fanout, which the net report must refuse.
set_multicycle_path 2 -setup -through [get_nets u_stall.stall_register]
