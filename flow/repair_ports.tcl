# Hold repair of the scan input paths alone, at their own margin, in one mode
# Run with PORT_REPAIR_SDC set to the mode's constraints; the repair stage runs it for func and shift.

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl

load_design 4_repair.odb
set ::clock_tree_built 1
set sdc_file $::env(PORT_REPAIR_SDC)
if {[file tail $sdc_file] eq [file tail $func_sdc]} {
  load_sdc $sdc_file
} else {
  load_shift_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set_flow_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

# Every other path is set aside for this session, which saves no constraints
set chosen [lmap port [get_ports $port_hold_ports] { get_full_name $port }]
set others [all_registers]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $chosen} {
    lappend others $port
  }
}
set_false_path -hold -from $others

unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $port_hold_margin_ps -max_buffer_percent $hold_max_buffer_percent -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose
estimate_parasitics -placement
# Hold figures here cover the scan input paths only
report_stage_slacks $reports_dir/repair_ports_[file rootname [file tail $sdc_file]].txt
exec cat $reports_dir/repair_ports_[file rootname [file tail $sdc_file]].txt >@ stdout

global_connect
write_db $build_dir/4_repair.odb
