# ECO on the routed block

# The ECO sees the extracted wires, so its margins are small: they cover the difference between
# its one SPEF read at both corners and the sign-off's own extraction.
set eco_setup_margin_ps 2
set eco_hold_margin_ps 3
