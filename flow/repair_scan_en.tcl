# Hold repair of the paths from scan_en into the SE pins of the scan flops and clock gates, alone,
# in shift mode. The tester moves scan_en from the mean tclk arrival on (the SDC's input delay of 0),
# so a register clocked later than that by more than the path must still see the old SE at the
# rising edge on which scan_en moves. Every mode of sign-off holds scan_en by case analysis, so this
# is checked at sign-off by scripts/scan_en_timing.tcl, and repaired here.

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl

load_design 4_repair.odb
set ::clock_tree_built 1
# The shift SDC without its constant on scan_en, and no SE pin held, so that scan_en reaches them
rename set_case_analysis set_case_analysis_of_sdc
proc set_case_analysis {value objects} {
  if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
    return
  }
  set_case_analysis_of_sdc $value $objects
}
set failed [catch {read_sdc_strict [file join [file dirname $flow_dir] constraints shift.sdc]} message]
rename set_case_analysis {}
rename set_case_analysis_of_sdc set_case_analysis
if {$failed} {
  error $message
}
# scan_en into the controllers' synchronizers, on the PLL clocks: one tclk period, no hold
set synchronizers [get_pins {u_occ_core/u_scan_en_sync/stage1*/D u_occ_smp/u_scan_en_sync/stage1*/D}]
set_max_delay $mode_pin_max_delay_ps -from [get_ports scan_en] -to $synchronizers
set_false_path -hold -from [get_ports scan_en] -to $synchronizers
set_layer_parasitics
set_propagated_clock [all_clocks]
set_flow_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

# Every other path is set aside for this session, which saves no constraints
set others [all_registers]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend others $port
  }
}
set_false_path -hold -from $others

unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $scan_en_hold_margin_ps -max_buffer_percent $hold_max_buffer_percent -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose
estimate_parasitics -placement
# Hold figures here cover the scan_en paths only
report_stage_slacks $reports_dir/repair_scan_en.txt
exec cat $reports_dir/repair_scan_en.txt >@ stdout

global_connect
write_db $build_dir/4_repair.odb
