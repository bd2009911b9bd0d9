# Spare cells

# One group: master base names and counts, as two parts that stand in one row each. Every input
# is tied low by the group's tie cell.
set spare_parts {
  {SDFHx1 2 TIELOx1 1 INVx2 3 BUFx2 2}
  {NAND2x1 3 NOR2x1 3 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x1 1}
}
set spare_tie_cell TIELOx1
set spare_tie_pin L

# Flops take the flavour of every functional register. Gates are SLVT within reach of the
# compare-to-grant registers, since a fix there lands on the block's tightest paths.
set spare_flop_flavour L
set spare_gate_flavour L
set spare_fast_flavour SL
set spare_fast_registers {u_decision/busy* u_decision/g_threshold* u_mask/* u_regfile/decision_coverage*}

# Likely-ECO registers and the reach to the spares, in um along x plus y
set spare_eco_registers {u_regfile/* u_bridge/* u_decision/* u_mask/*}
set spare_clusters 40
set spare_cluster_iterations 30
set spare_reach_um 20.0
set spare_near_um 40.0
set spare_near_groups 4

# Grid over the rest of the core
set spare_grid_um 36.0
