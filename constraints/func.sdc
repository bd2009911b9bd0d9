# lbt_engine functional mode, in ps and fF

# Clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_smp -period 2034.5 [get_ports clk_smp]
create_clock -name hclk -period 4000 [get_ports hclk]

# The controllers' tclk side runs whenever the tester drives tclk, test_mode or not, so its
# registers are timed here too. The tclk leg itself ends at each controller's merge cell.
create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 28.23 [get_clocks clk_core]
set_clock_uncertainty -setup 61.035 [get_clocks clk_smp]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# test_mode = 0 selects each controller's PLL leg and hclk at the test mux
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 selects D at every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# The clock network search does not see case analysis, so the tclk arcs that test_mode = 0
# blocks are disabled as well. Otherwise tclk would join the clocks of every register.
# test_mode = 0 holds the tclk leg of the core controller's merge cell low
set_disable_timing -from A1 -to Y [get_cells u_occ_core/u_merge]
# test_mode = 0 holds the tclk leg of the sample controller's merge cell low
set_disable_timing -from A1 -to Y [get_cells u_occ_smp/u_merge]
# test_mode = 0 holds the tclk side of the hclk test mux low
set_disable_timing -from B1 -to Y [get_cells u_hclk_mux/u_mux]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set sample_outside [at_mean_arrival clk_smp]
set bus_outside [at_mean_arrival hclk]
set test_outside [at_mean_arrival tclk]

# Sample bus
set_input_delay {*}$sample_outside -max 900 [get_ports smp_*]
set_input_delay {*}$sample_outside -min 0 [get_ports smp_*]

# Grant mask
set_output_delay {*}$core_outside -max 470 [get_ports grant_*]
set_output_delay {*}$core_outside -min 0 [get_ports grant_*]

# AHB-Lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 1600 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1600 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Test pins, 40% of the tclk period
set_input_delay {*}$test_outside -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}$test_outside -min 0 [get_ports {test_mode scan_en}]

# Scan ports, 40% of the period of their chain's clock: chain 0 hclk, 1 and 2 clk_smp, 3 to 23 clk_core
set_input_delay {*}$bus_outside -max 1600 [get_ports {scan_in[0]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus_outside -max 1600 [get_ports {scan_out[0]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$sample_outside -max 813.8 [get_ports {scan_in[1] scan_in[2]}]
set_input_delay {*}$sample_outside -min 0 [get_ports {scan_in[1] scan_in[2]}]
set_output_delay {*}$sample_outside -max 813.8 [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$sample_outside -min 0 [get_ports {scan_out[1] scan_out[2]}]
set core_chains {3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}
set core_scan_in [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core_outside -max 376.4 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 376.4 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Resets
# The reset pins are asynchronous and have no port budget. The zero input delay only ties each
# pin to its own domain, and set_max_delay bounds every path from it by one period of the clock
# at the far end. Each pin feeds one reset synchronizer in every domain that reacts to it.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# rst_core_n into the core reset synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n] -to [get_clocks clk_core]
# rst_core_n into its synchronizer on the sample side
set_max_delay -ignore_clock_latency 2034.5 -from [get_ports rst_core_n] -to [get_clocks clk_smp]
# rst_core_n into its synchronizer on the hclk side
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_core_n] -to [get_clocks hclk]
# rst_smp_n into the sample reset synchronizer
set_max_delay -ignore_clock_latency 2034.5 -from [get_ports rst_smp_n] -to [get_clocks clk_smp]
# rst_smp_n into its synchronizer on the core side
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_smp_n] -to [get_clocks clk_core]
# hresetn into the hclk reset synchronizer
set_max_delay -ignore_clock_latency 4000 -from [get_ports hresetn] -to [get_clocks hclk]
# hresetn into its synchronizer on the core side, within half a core period. The bridge drops an
# access when the sample of hresetn taken a core cycle after the request's first sample shows the
# fall, and this bound puts any fall before the payload edge into that sample.
set_max_delay -ignore_clock_latency 470 -from [get_ports hresetn] -to [get_clocks clk_core]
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

# Sample FIFO, clk_smp to clk_core and back
# The write pointer is Gray-coded, so one bit moves per write into its synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_smp] -to [get_pins u_fifo/u_write_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_fifo/u_write_sync/stage1*/D]
# The read pointer is Gray-coded, so one bit moves per pop into its synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_pins u_fifo/u_read_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_fifo/u_read_sync/stage1*/D]
# The drop count crosses as a Gray copy, one bit moving per drop, into its synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_smp] -to [get_pins u_fifo/u_drop_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_fifo/u_drop_sync/stage1*/D]
# A storage word is read only after the write pointer that covers it has passed its synchronizer,
# so it has been stable for two core cycles
set_max_delay -ignore_clock_latency 941 -from [get_cells u_fifo/g_entry*data*] -to [get_clocks clk_core]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_cells u_fifo/g_entry*data*] -to [get_clocks clk_core]

# AHB bridge, hclk to clk_core and back
# The request toggle crosses through a two-stage synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_pins u_bridge/u_request_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_bridge/u_request_sync/stage1*/D]
# The acknowledge toggle crosses back through a two-stage synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_pins u_bridge/u_acknowledge_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_bridge/u_acknowledge_sync/stage1*/D]
# The payload holds from the request toggle until the acknowledge returns, and the core side
# takes it only once the synchronized request differs from its acknowledge
set_max_delay -ignore_clock_latency 941 -from [get_cells u_bridge/payload_*] -to [get_clocks clk_core]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_cells u_bridge/payload_*] -to [get_clocks clk_core]
# The response holds from the acknowledge toggle until the next request, and the hclk side reads
# it only once the synchronized acknowledge equals its request
set_max_delay -ignore_clock_latency 941 -from [get_cells u_bridge/response_*] -to [get_clocks hclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_cells u_bridge/response_*] -to [get_clocks hclk]
