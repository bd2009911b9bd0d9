# Repair after the tree, routing

# Repair after the tree
# Sign-off reads hold from extracted wires, while this stage sees placement estimates and
# the clock tree's M5 and M6 wire model, so hold is repaired 10 ps past the SDC's 8 ps of
# uncertainty to leave room for the routed clock skew.
set hold_margin_ps 10
# Paths from the scan inputs into their chains' first flops lost up to 62 ps of hold slack between
# repair and the final layout, against at most 37 ps on any register-to-register path that repair
# had left under 30 ps, because the routed clock moved late branches more than early ones and
# the port side has no clock to move with it. These paths are therefore repaired to 65 ps.
set port_hold_ports {scan_in[*]}
set port_hold_margin_ps 65
# scan_en into the SE pins (flow/repair_scan_en.tcl), a port path like those above
set scan_en_hold_margin_ps 65
set setup_margin_ps 0
# Electrical repair leaves room for the routed wire. Two prefetch gates that placement estimates
# gave 307 and 317 ps of slew at SS, under the 320 ps limit, read 358 ps on the extracted layout.
set repair_slew_margin_percent 20
set repair_cap_margin_percent 10
set hold_max_buffer_percent 20

# The kit's delay cells are barred with the other xp cells, yet one HB4 gives the hold delay
# of three BUFx2 at the fast corner. Hold repair may use them, so that fewer buffers crowd
# the macro pins.
set hold_delay_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

# Global route
set route_signal_layers {M2 M7}
# Clock nets on M5 to M7, since the hclk and tclk pins stand on M7
set route_clock_layers {M5 M7}

# With 0.25 on every layer, M2 and M3 took 26% and 34% of their capacity and M4 to M7 about
# 10%. More of M2 and M3 is kept for pin access, which moves a fifth of their demand up.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 100

# Detailed routing starts only if setup at global route is within this of met
set route_setup_gate_ps 20
