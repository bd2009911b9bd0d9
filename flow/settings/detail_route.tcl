# Detailed route

# The router runs on a fixed thread count, whatever the make's NUM_THREADS, so that a run
# repeats exactly
set route_threads 12
set route_end_iteration 64
