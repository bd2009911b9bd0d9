# Timing repair on the routed block

# Hold is repaired on extracted parasitics here, so the margin only has to cover the new cells'
# own wiring and the typical corner between SS and FF, which sign-off also reads
set eco_hold_margin_ps 5

# A round that needs more than 1% of the cells as new buffers belongs to the repair stage
set eco_max_buffer_percent 1

# A hold miss that repair_timing leaves gets this delay cell in front of its pin, if the pin has at
# least this much setup slack (flow/eco.tcl)
set eco_hold_fallback_cell HB1xp67_ASAP7_75t_R
set eco_hold_fallback_setup_ps 100

# Passes of one mode at most, each on the last one's extracted result, and sweeps over the modes
set eco_passes 3
set eco_sweeps 3

# Modes in the order of their rounds, one session a pass. The first reads the routed database and
# the others the last session's result. The Makefile's loop over the modes reads this list.
set eco_modes {func shift capture}

# The route and check sessions keep to 8 threads, so that the stage fits beside another session
set eco_route_threads 8

# Rounds of routing again the nets that markers name, when the router left more than the route
# stage did or its checker finds one on a net routed in the pass
set eco_marker_retries 3

# Register clock pins over this slew at SS on the extracted layout move to a leaf (flow/eco.tcl).
# Sign-off's limit is 60 ps at TT, which read 0.82 of the SS slew on r26's worst pin.
set eco_clock_pin_slew_ps 70
