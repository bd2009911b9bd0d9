# Detailed route of the ECO stage: the nets without wires, with every other routed net held

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/routing.tcl
source [file dirname [info script]]/settings/detail_route.tcl
source [file dirname [info script]]/settings/eco.tcl
source [file dirname [info script]]/eco_hold.tcl

set route_start [clock seconds]
set build_dir $::env(BUILD_DIR)
set reports_dir $::env(REPORTS)
set mode $::env(ECO_MODE)
read_db $build_dir/5_eco_placed.odb
set_thread_count $eco_route_threads
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

set drc_report $reports_dir/eco_${mode}_drc.rpt
set markers [route_unwired_nets $drc_report $reports_dir/eco_${mode}_maze.log \
  $build_dir/5_eco_held.def $route_end_iteration]

# A marker between a new net and a held one can be cleared only by moving both, so every signal
# net that a marker names loses its wires and is routed again with the rest held
set route_markers [count_markers $reports_dir/route_drc.rpt]
set block [ord::get_db_block]
for {set retry 1} {$markers > $route_markers && $retry <= $eco_marker_retries} {incr retry} {
  set names [marker_nets $drc_report]
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "Router markers: $markers; round $retry routes again the $released signal nets that they name: $names"
  if {$released == 0} {
    break
  }
  set markers [route_unwired_nets $drc_report $reports_dir/eco_${mode}_maze_$retry.log \
    $build_dir/5_eco_held.def $route_end_iteration]
}
if {![design_is_routed]} {
  error "nets without wires remain"
}

# No more markers than the route stage left
puts "Router markers: $markers, against $route_markers of the route stage"
if {$markers > $route_markers} {
  error "$markers router markers, more than the route stage's $route_markers"
}
puts [format "Routed wire length: %.2f um" [routed_length]]

global_connect
write_db $build_dir/5_eco.odb
puts [format "ECO route %s: %.1f min" $mode [expr {([clock seconds] - $route_start) / 60.0}]]
