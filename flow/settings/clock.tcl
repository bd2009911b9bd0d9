# Clock tree
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_leaf_buffer BUFx16f_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40
# The builder counts clock gates as macros and gives them a tree of their own, in clusters of
# four by default. Larger clusters take levels out of that tree.
set cts_gate_cluster_size 12
set cts_gate_cluster_diameter 60
set cts_delay_buffer_derate 1.0
# The builder's double-spacing rule on the branch nets, with clocks kept to M5 to M7, sent the
# global router around the power straps: on one repaired placement clk_core reached 453 ps with
# 170 ps of skew at global route, and 344 ps with 61 ps once the rule was dropped
set cts_apply_ndr none
set cts_unpadded_clocks {clk_core}
set cts_flavour SL
set clock_gate_cell ICGx5_ASAP7_75t_$cts_flavour
set test_mode_port test_mode
# Early leaves get one pad buffer when they end this long before their clock's latest
set skew_pad_cell BUFx2_ASAP7_75t_$cts_flavour
set skew_pad_window 45.0
# Farthest load of a register clock buffer before it is moved to the centre of its loads, about
# the sink clusters' diameter
set leaf_reach_um 40.0

# Clock ports and the controllers' output gates, which drive the tree roots
set clock_controllers {
  clk_core u_occ_core/u_output_gate
  clk_smp  u_occ_smp/u_output_gate
}
set output_gate_cell ICGx8DC_ASAP7_75t_SL
set trunk_buffer BUFx12_ASAP7_75t_SL
set trunk_spacing 150.0
set macro_clock_pin clk
set macro_clock_buffer BUFx12_ASAP7_75t_SL
# Every macro input needs 50 ps of hold, which its write registers' clock-to-output covers only as
# far as the macro's clock does not trail theirs. Fed from one level above its nearest leaf, each
# gated macro clock arrived after its write registers' (history bank 3 by 25 ps at FF on r17's tree),
# and 556 hold buffers stood on the decision unit's macro inputs. Fed from two levels above, on the
# same placement, the macro clock pins moved from 279.1-319.5 ps to 254.7-310.9 ps at SS, clk_core's
# skew at the tree stage fell from 64.5 to 56.3 ps, and those buffers fell to 510. The longer wire to
# the far history banks takes back part of the level.
set macro_feed_levels 2
set macro_pin_buffer BUFx12f_ASAP7_75t_SL

# Scan re-order on the built tree: the branches below a tree cell, and the flops of a leaf, are
# taken earliest first within these windows of fast-corner arrival, the nearest first inside one
set scan_order_branch_window_ps 5.0
set scan_order_leaf_window_ps 1.0
# Chain heads are taken only from flops with at least this setup slack at their QN pin
set scan_order_head_setup_slack_ps 150.0
# Buffers that the check of the logic inputs' drivers follows up from a pin before it stops the stage
set scan_order_trace_depth 32
