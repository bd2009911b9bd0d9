# Floorplan
# Core outline for the frozen RTL at the specification's 54%: 2,999 sites by 749 rows, the widest
# grid outline whose die stays within the locked area (33,541.6 of 33,550 um2)
set target_utilization 0.54
set aspect_ratio 1.25
set core_width 161.946
set core_height 202.23
set core_margin 1.08

# Regions of the plan reported after global placement: the grant column along the east
# edge, and the datapath band split by the units' estimated cell counts
set grant_column_width 12.0
set datapath_split {{beam units} 0.42 {energy} 0.36 {decision} 0.22}

# Growth from the synthesized netlist to the routed block, and the planned hold buffers
set growth_repair_tree 0.12
set planned_hold_buffers 6500
set hold_buffer_cell BUFx2_ASAP7_75t_$primary_suffix

# Macros: halos cut the rows, channels hold pin registers and hold buffers
set macro_halo 5.0
set min_open_channel 5.0
set history_channel 20.0
set weight_gap_max 5.0
set west_strip 15.0
set macro_track_pitch 0.048
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set tap_distance 25

# Routing layers: signals M2 to M7, clocks M5 and M6, nothing above M7
set signal_layers {M2 M7}
set clock_layers {M5 M6}
set max_routing_layer M7
set routing_adjustment 0.25

# Pins: layers, and the span of each edge as fractions from its south or west end
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_depth 0.2
set pin_span_west {0.04 0.45}
set pin_span_east {0.01 0.99}
set pin_span_north {0.76 0.99}
set pin_span_south {0.30 0.70}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 4.856 pitch 10.8 offset 2.7}
set pdn_macro_halo 0.0
set macro_m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}

# V6 cuts from pdngen's default array stand 34 nm apart and the deck needs 45
set m6_m7_cut_pitch {0.078 0.078}

# Scan: registers left out of scan, and the longest chain
set unscanned_registers {u_occ_core/* u_occ_smp/* u_reset_*/*stage1*}
set scan_chain_limit 600
