# lbt_engine scan shift, in ps and fF

# Clocks
# tclk reaches every register, through the controllers' tclk legs and the hclk test mux
create_clock -name tclk -period 10000 [get_ports tclk]

# The PLLs keep running in shift, and each controller watches for the falling scan_en on its own
# PLL clock
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_smp -period 2034.5 [get_ports clk_smp]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# test_mode = 1 selects tclk at the hclk test mux and lets the controllers pass it
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 selects SI at every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Each controller's PLL gate stays closed until scan_en falls, so tclk alone clocks the trees
# The core controller's PLL leg is closed for the whole shift
set_disable_timing -from B -to Y [get_cells u_occ_core/u_merge]
# The sample controller's PLL leg is closed for the whole shift
set_disable_timing -from B -to Y [get_cells u_occ_smp/u_merge]
# test_mode = 1 holds the hclk side of the test mux low, which the clock network search would not see
set_disable_timing -from A1 -to Y [get_cells u_hclk_mux/u_mux]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their delays carry 10%
set fakerams [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late 1.10 -cell_delay $fakerams

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tester drives and samples every pin on tclk, 40% of its period from the mean clock arrival
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival tclk]
set data_inputs [get_ports {smp_* hclk hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready test_mode scan_en scan_in[*]}]
set data_outputs [get_ports {grant_* hrdata[*] hreadyout hresp scan_out[*]}]
set_input_delay {*}$test_outside -max 4000 $data_inputs
set_input_delay {*}$test_outside -min 0 $data_inputs
set_output_delay {*}$test_outside -max 4000 $data_outputs
set_output_delay {*}$test_outside -min 0 $data_outputs

# Resets
# The reset pins are asynchronous and have no port budget. The zero input delay only ties them to
# tclk, and set_max_delay bounds every path from them by one tclk period.
set_input_delay 0 -clock tclk [get_ports {rst_core_n rst_smp_n hresetn}]
# rst_core_n into its synchronizers, all on tclk in shift
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_core_n] -to [get_clocks tclk]
# rst_smp_n into its synchronizers, all on tclk in shift
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_smp_n] -to [get_clocks tclk]
# hresetn into its synchronizers on the hclk and core sides, both on tclk in shift
set_max_delay -ignore_clock_latency 10000 -from [get_ports hresetn] -to [get_clocks tclk]
# The asynchronous reset pins have no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n hresetn}]

# Clock controllers, PLL side against tclk side
# The grant crosses into the core controller's tclk side through a two-stage synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_pins u_occ_core/u_grant_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_occ_core/u_grant_sync/stage1*/D]
# The tclk gate enable crosses back into the core controller through a two-stage synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks tclk] -to [get_pins u_occ_core/u_tclk_open_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tclk] -to [get_pins u_occ_core/u_tclk_open_sync/stage1*/D]
# The grant crosses into the sample controller's tclk side through a two-stage synchronizer
set_max_delay -ignore_clock_latency 2034.5 -from [get_clocks clk_smp] -to [get_pins u_occ_smp/u_grant_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_occ_smp/u_grant_sync/stage1*/D]
# The tclk gate enable crosses back into the sample controller through a two-stage synchronizer
set_max_delay -ignore_clock_latency 2034.5 -from [get_clocks tclk] -to [get_pins u_occ_smp/u_tclk_open_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tclk] -to [get_pins u_occ_smp/u_tclk_open_sync/stage1*/D]

# The output gates see tclk alone in shift. Their enables change only while both legs are
# closed and the merged clock is low, so they are bounded like the other crossings.
# Output gate enable of the core controller against tclk
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_pins u_occ_core/u_output_gate/ENA]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_occ_core/u_output_gate/ENA]
# Output gate enable of the sample controller against tclk
set_max_delay -ignore_clock_latency 2034.5 -from [get_clocks clk_smp] -to [get_pins u_occ_smp/u_output_gate/ENA]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_occ_smp/u_output_gate/ENA]

# Functional crossings
# Every domain runs on tclk in shift, and the next state of an SDFH flop is SI whenever SE is high
# (its Liberty function), so the D paths between domains capture nothing here. They keep the setup
# check but need no hold check across the different tree latencies of the domains. The scan shift
# simulation (scripts/scan_shift_sim.sh) asserts every flop's QN against the bit shifted into it, so a
# D path that captured in shift would fail it.
set register_d_pins [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]
# Synchronizer first stages of the FIFO and the bridge, whose D comes from the other domain
set_false_path -hold -to [get_pins {u_fifo/u_*_sync/stage1*/D u_bridge/u_*_sync/stage1*/D}]
# FIFO words into the core side, not captured in shift
set_false_path -hold -from [get_cells u_fifo/g_entry*data*] -to $register_d_pins
# Bridge payload into the core side, not captured in shift
set_false_path -hold -from [get_cells u_bridge/payload_*] -to $register_d_pins
# Bridge response into the hclk side, not captured in shift
set_false_path -hold -from [get_cells u_bridge/response_*] -to $register_d_pins
