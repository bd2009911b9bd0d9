# Global and detailed routing

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl
source $flow_dir/settings/detail_route.tcl

load_design 4_repair.odb
set ::clock_tree_built 1
load_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $flow_dir/decap.tcl

# Layers and capacity
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The overflow is read from the router's own summary, and a summary that cannot be read
# stops the stage
proc route_and_count_overflow {args} {
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "global route: $message"
  }
  set rows [regexp -all -inline -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text]
  if {[llength $rows] == 0} {
    error "global route: no congestion summary in the router's report"
  }
  lassign [lrange $rows end-3 end] - horizontal vertical overflow
  puts "Global route overflow: $overflow ($horizontal horizontal, $vertical vertical)"
  return $overflow
}

set congestion_report $reports_dir/congestion.rpt
set overflow [route_and_count_overflow -congestion_iterations $congestion_iterations \
  -congestion_report_file $congestion_report -allow_congestion -verbose]

estimate_parasitics -global_routing
report_stage_slacks $reports_dir/global_route_slacks.txt
exec cat $reports_dir/global_route_slacks.txt >@ stdout

# Repair at global route, only where it is needed
set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_slack [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], \
  [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$setup_slack < 0 || $hold_slack < 0} {
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin_percent -cap_margin $repair_cap_margin_percent
  # Buffer removal judges the slew without the margin above: here it once took out two buffers
  # that electrical repair had put in, and the merged net read 378 ps at SS once routed.
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin_ps -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_max_buffer_percent
  detailed_placement
  set overflow [route_and_count_overflow -end_incremental -allow_congestion -verbose]

  # The incremental router runs no extra iterations, and left one overflow at M2 here, so
  # the whole design is routed again then
  if {$overflow > 0} {
    set overflow [route_and_count_overflow -congestion_iterations $congestion_iterations \
      -congestion_report_file $congestion_report -allow_congestion -verbose]
  }
  estimate_parasitics -global_routing
  report_stage_slacks $reports_dir/global_route_slacks.txt
  exec cat $reports_dir/global_route_slacks.txt >@ stdout
  set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}
report_setup_paths $reports_dir/global_route_setup.txt

# Detailed routing starts only from a clean global route with setup nearly met
if {$overflow > 0} {
  error "global route left an overflow of $overflow"
}
if {$setup_slack < -$route_setup_gate_ps} {
  error [format "setup slack %.1f ps at global route, below the %.0f ps gate" $setup_slack -$route_setup_gate_ps]
}

# Antenna repair on the global routes. The kit's technology LEF carries no antenna rules, so
# the repair is expected to find nothing; it runs so that a kit with rules gets its diodes.
repair_antennas -iterations 5

# Detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports_dir/route_drc.rpt -output_maze $reports_dir/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1

set violations [regexp -all -line {^\s*violation type:} [exec cat $reports_dir/route_drc.rpt]]
puts "Detailed route violations: $violations"
check_antennas -report_file $reports_dir/route_antennas.rpt -verbose
report_cells $reports_dir/route_cells.txt

write_stage 5_route
