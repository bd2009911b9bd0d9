# Decoupling capacitance

# Decap per tile is this share of the charge that the tile's cells switch in a cycle, up to the
# share of its free sites below. 0.5 is the largest round share that the densest tile of the
# released layout holds within 40% of its free sites.
set decap_share_of_switched 0.5
set decap_free_site_share 0.4

# Switched capacitance from switching power at the workload's supply and the core clock
set decap_supply_v 0.63
set decap_frequency_ghz 1.0625

# Decap masters, widest first. A DECAPxN holds N times the fins of an INVx1 (the kit's cell
# netlists), so its capacitance is taken as N times INVx1's input capacitance.
set decap_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set decap_reference_pin INVx1_ASAP7_75t_L/A

# Free room left by every spare group, in um
set decap_spare_keepout_um 1.0
