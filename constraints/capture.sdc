# lbt_engine at-speed capture, in ps and fF
#
# When scan_en falls, each clock controller passes exactly two pulses of its PLL clock at the
# functional period. The first pulse launches and the second captures, so core paths are timed at
# 941 ps and sample paths at 2034.5 ps, as in functional mode. The pulses are the generated clocks
# clk_core_capture and clk_smp_capture on the controllers' output gates (u_occ_core/u_output_gate
# and u_occ_smp/u_output_gate, pin GCLK), whose masters are the PLL clocks on the clk_core and
# clk_smp ports. The hclk domain stays on tclk through its test mux.

# PLL clocks at the ports, which clock the controllers' own registers
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_smp -period 2034.5 [get_ports clk_smp]

# Capture pulses at the controllers' outputs
create_generated_clock -name clk_core_capture -source [get_ports clk_core] -divide_by 1 \
  [get_pins u_occ_core/u_output_gate/GCLK]
create_generated_clock -name clk_smp_capture -source [get_ports clk_smp] -divide_by 1 \
  [get_pins u_occ_smp/u_output_gate/GCLK]

# Test clock, for the hclk domain and the controllers' tclk side
create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 28.23 [get_clocks {clk_core clk_core_capture}]
set_clock_uncertainty -setup 61.035 [get_clocks {clk_smp clk_smp_capture}]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# test_mode = 1 opens the controllers' capture sequence and selects tclk at the hclk test mux
set_case_analysis 1 [get_ports test_mode]
# scan_en = 0 during capture selects D at every scan flop
set_case_analysis 0 [get_ports scan_en]

# Each controller's tclk gate stays closed from the falling scan_en until shift resumes, so the
# capture pulses alone clock the core and sample trees. The controllers' own tclk registers sit
# ahead of the gate and keep tclk.
# The core controller's tclk leg is closed for the whole capture
set_disable_timing -from A1 -to Y [get_cells u_occ_core/u_merge]
# The sample controller's tclk leg is closed for the whole capture
set_disable_timing -from A1 -to Y [get_cells u_occ_smp/u_merge]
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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core_capture]
set sample_outside [at_mean_arrival clk_smp_capture]
set test_outside [at_mean_arrival tclk]

# Sample bus
set_input_delay {*}$sample_outside -max 900 [get_ports smp_*]
set_input_delay {*}$sample_outside -min 0 [get_ports smp_*]

# Grant mask
set_output_delay {*}$core_outside -max 470 [get_ports grant_*]
set_output_delay {*}$core_outside -min 0 [get_ports grant_*]

# AHB-Lite, on tclk in this mode. The test mux leaves hclk unused, so it is timed as a plain input.
set bus_inputs [get_ports {hclk hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$test_outside -max 1600 $bus_inputs
set_input_delay {*}$test_outside -min 0 $bus_inputs
set_output_delay {*}$test_outside -max 1600 $bus_outputs
set_output_delay {*}$test_outside -min 0 $bus_outputs

# Test pins, 40% of the tclk period
set_input_delay {*}$test_outside -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}$test_outside -min 0 [get_ports {test_mode scan_en}]

# Scan ports against their chain's capture clock, at 40% of its period. The tester samples
# scan_out only after the next shift has started, and scan_in matters only in shift.
set_input_delay {*}$test_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$test_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$test_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$test_outside -min 0 [get_ports {scan_out[0]}]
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
# pin to a clock of its own domain, and set_max_delay bounds every path from it by one period of
# the clock at the far end.
set_input_delay 0 -clock clk_core_capture [get_ports rst_core_n]
set_input_delay 0 -clock clk_smp_capture [get_ports rst_smp_n]
set_input_delay 0 -clock tclk [get_ports hresetn]
# rst_core_n into the core reset synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n] -to [get_clocks clk_core_capture]
# rst_core_n into its synchronizer on the sample side
set_max_delay -ignore_clock_latency 2034.5 -from [get_ports rst_core_n] -to [get_clocks clk_smp_capture]
# rst_core_n into its synchronizer on the hclk side, which runs on tclk here
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_core_n] -to [get_clocks tclk]
# rst_smp_n into the sample reset synchronizer
set_max_delay -ignore_clock_latency 2034.5 -from [get_ports rst_smp_n] -to [get_clocks clk_smp_capture]
# rst_smp_n into its synchronizer on the core side
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_smp_n] -to [get_clocks clk_core_capture]
# hresetn into the hclk reset synchronizer, on tclk in capture
set_max_delay -ignore_clock_latency 10000 -from [get_ports hresetn] -to [get_clocks tclk]
# hresetn into its synchronizer on the core side, within half a core period as in functional mode
set_max_delay -ignore_clock_latency 470 -from [get_ports hresetn] -to [get_clocks clk_core_capture]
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

# Sample FIFO, between the two capture clocks
# The write pointer is Gray-coded, so one bit moves per write into its synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_smp_capture] -to [get_pins u_fifo/u_write_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp_capture] -to [get_pins u_fifo/u_write_sync/stage1*/D]
# The read pointer is Gray-coded, so one bit moves per pop into its synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core_capture] -to [get_pins u_fifo/u_read_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core_capture] -to [get_pins u_fifo/u_read_sync/stage1*/D]
# The drop count crosses as a Gray copy, one bit moving per drop, into its synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_smp_capture] -to [get_pins u_fifo/u_drop_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp_capture] -to [get_pins u_fifo/u_drop_sync/stage1*/D]
# A storage word is read only after the write pointer that covers it has passed its synchronizer,
# so it has been stable for two core cycles
set_max_delay -ignore_clock_latency 941 -from [get_cells u_fifo/g_entry*data*] -to [get_clocks clk_core_capture]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_cells u_fifo/g_entry*data*] -to [get_clocks clk_core_capture]

# AHB bridge, tclk to the core capture clock and back
# The request toggle crosses through a two-stage synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks tclk] -to [get_pins u_bridge/u_request_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tclk] -to [get_pins u_bridge/u_request_sync/stage1*/D]
# The acknowledge toggle crosses back through a two-stage synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core_capture] -to [get_pins u_bridge/u_acknowledge_sync/stage1*/D]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core_capture] -to [get_pins u_bridge/u_acknowledge_sync/stage1*/D]
# The payload holds from the request toggle until the acknowledge returns, and the core side
# takes it only once the synchronized request differs from its acknowledge
set_max_delay -ignore_clock_latency 941 -from [get_cells u_bridge/payload_*] -to [get_clocks clk_core_capture]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_cells u_bridge/payload_*] -to [get_clocks clk_core_capture]
# The response holds from the acknowledge toggle until the next request, and the hclk side reads
# it only once the synchronized acknowledge equals its request
set_max_delay -ignore_clock_latency 941 -from [get_cells u_bridge/response_*] -to [get_clocks tclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_cells u_bridge/response_*] -to [get_clocks tclk]
