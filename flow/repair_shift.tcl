# Hold repair in shift mode, after the functional repair

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl

# In shift mode every register runs on tclk, and the port budgets count from the mean arrival
# over all of them. The hclk domain's registers sit on a shorter tree than the core's, so the AHB
# outputs change before the tester's hold point. The functional SDC never sees this, so the shift
# constraints are read with every chain timed, and only hold is repaired.
load_design 4_repair.odb
set ::clock_tree_built 1
load_shift_sdc [file join [file dirname $flow_dir] constraints shift.sdc]
set_propagated_clock [all_clocks]
set_flow_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

report_stage_slacks $reports_dir/repair_shift_before.txt
exec cat $reports_dir/repair_shift_before.txt >@ stdout

unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_max_buffer_percent -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_slacks $reports_dir/repair_shift_slacks.txt
exec cat $reports_dir/repair_shift_slacks.txt >@ stdout

global_connect
write_db $build_dir/4_repair.odb
