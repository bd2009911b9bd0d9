# Threshold-voltage recovery after the ECO stage

# Slack kept on every endpoint that the swaps move, in ps, per mode. On the released ECO database
# with its own SPEF, these sessions gave every endpoint's setup and hold slack in func and capture
# within 0.001 ps of sign-off's, at SS and at FF, so the margin is that difference rounded up to a
# whole picosecond. Shift agrees as closely once its SDC is read with every register clocked
# (read_shift_sdc): on r17's database all 44,952 setup and hold checks of sign-off's shift run at
# each corner came within 0.001 ps. Read with scan_en held at its port, the port paths had been
# apart by 22.04 ps at SS and 12.20 ps at FF.
set vt_setup_margin_ps {func 1 capture 1 shift 1}
set vt_hold_margin_ps {func 1 capture 1 shift 1}

# The compare-to-grant registers keep this much more, so that a metal-only fix there can add a
# spare SLVT gate and its wire (NAND2x1 with 20 um of wire, about 39 ps at SS). clk_core's setup
# uncertainty is 3% of 941 ps, and the reserve is added to it on those registers' clock pins.
set vt_reserve_registers {u_decision/busy* u_mask/*}
set vt_reserve_modes {func capture}
set vt_reserve_ps 40
set vt_reserve_clock_uncertainty_ps 28.23

# An endpoint under the margin may lose this much slack, in ps. Slews merge at every cell input,
# so a swap anywhere in the fan-in cone of a side input moves the path a little. One such path
# lost 0.005 ps of hold in shift at FF.
set vt_drift_ps 0.05

# Setup binds at SS in func and capture, so the swaps are tried in func at SS. Every mode is
# then checked at both corners in sessions of one corner each, since generated clocks can mix
# corners when several are loaded in one session.
set vt_swap_mode func
set vt_check_modes {func capture shift}
set vt_check_corners {SS FF}

# Rounds of checks and undone swaps, the last of which must undo nothing
set vt_check_rounds 4

# Clock tree, clock gates and the clock controllers stay SLVT whatever their slack, and the spare
# cells keep the flavour they were placed with. Any cell with a clock pin in the mode of a session
# is kept as well.
set vt_keep_instances {clk* u_occ_* spare_*}
set vt_keep_masters {ICG*}

# A swap must leave every load of the cell under this slew at SS, in ps: the electrical margin of
# the repair stages below the 320 ps limit. On one build a prefetch gate of the threshold registers
# went from SLVT to RVT and their D pins from 266 to 371 ps.
set vt_max_slew_ps 256

# Passes of swaps: every candidate to LVT first, then the swapped ones on to RVT with the slack
# left, since two cells to LVT save more leakage than one to RVT
set vt_passes {L R}
