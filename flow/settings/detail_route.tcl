# Detailed route

# The router runs on a fixed thread count, whatever the make's NUM_THREADS, so that a run
# repeats exactly
set route_threads 12
set route_end_iteration 64

# Repair at global route, when setup or hold is missed there
# Hold is mended only where it is missed. Repair after the tree left every endpoint 10 ps past the
# uncertainty on placement estimates, and the ECO stage mends what extraction finds, so repairing
# to 10 ps again here only adds buffers. In the first release 1.2 build a setup miss at global route
# (-27.3 ps) sent the stage here, and with the 10 ps margin it added 248 hold buffers for one
# endpoint at -0.1 ps, which took the block over its bound of 1,500.
set route_hold_margin_ps 0
