# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_delay_buffer_derate 1.0
set cts_flavour SL
set core_clock_port clk_core
set test_mode_port test_mode
set core_output_gate u_occ_core/u_output_gate
set trunk_buffer BUFx12_ASAP7_75t_SL
set trunk_spacing 150.0
set macro_clock_pin clk
