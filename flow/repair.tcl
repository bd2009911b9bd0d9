# Timing repair after the tree: setup at the slow corner, hold at both

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl

load_design 4_cts.odb

# Port budgets count from the built tree's mean arrival, so the SDC is read again with it
set ::clock_tree_built 1
load_sdc $func_sdc
set_propagated_clock [all_clocks]
set_flow_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

report_stage_slacks $reports_dir/repair_before.txt
exec cat $reports_dir/repair_before.txt >@ stdout

repair_design -slew_margin $repair_slew_margin_percent -cap_margin $repair_cap_margin_percent
# No buffer removal, which ignores the electrical margin (flow/route.tcl)
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin_ps -repair_tns 100 -verbose
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_max_buffer_percent -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_slacks $reports_dir/repair_slacks.txt
report_setup_paths $reports_dir/repair_setup.txt
report_cells $reports_dir/repair_cells.txt
exec cat $reports_dir/repair_slacks.txt >@ stdout
exec cat $reports_dir/repair_cells.txt >@ stdout

write_stage 4_repair
count_buffers $build_dir/4_repair.odb $reports_dir/repair_buffers.txt
