# Placement, second part: electrical and setup repair

source [file dirname [info script]]/setup.tcl

load_design 3_1_global_place.odb
load_sdc $func_sdc
set_flow_layers
set_dont_use $dont_use_cells
source $flow_dir/spares.tcl
estimate_parasitics -placement

repair_design
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns $tns_end_percent -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
check_flow_health
report_setup_paths $reports_dir/place_setup.txt
report_cells $reports_dir/place_cells.txt
set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
puts [format "Worst setup slack at the slow corner %.1f ps, target %.1f ps: %s" $worst $setup_slack_target_ps \
  [expr {$worst >= $setup_slack_target_ps ? "met" : "missed, see place_setup.txt"}]]
exec cat $reports_dir/place_cells.txt >@ stdout
exec cat $reports_dir/place_setup.txt >@ stdout

write_stage 3_place
