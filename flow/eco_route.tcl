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

set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : $mode}]
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 0}]
set drc_report $reports_dir/eco_${session}_drc.rpt
set routed_names [lmap net [lindex [routable_nets] 0] { $net getName }]
set markers [route_unwired_nets $drc_report $reports_dir/eco_${mode}_maze.log $route_end_iteration]

# The nets routed in this pass, for the check that follows
set channel [open $build_dir/5_eco_routed_nets.txt a]
puts $channel [join $routed_names \n]
close $channel

# A marker between a new net and a held one can be cleared only by moving both, so every signal
# net that a marker names loses its wires, and the route runs again in a new session, since a
# second detailed route in one session stops with DRT-0053
set route_markers [count_markers $reports_dir/route_drc.rpt]
if {$markers > $route_markers && $round < $eco_marker_retries
    && [route_again [lsort -unique [join [marker_net_lists $drc_report]]] "Router markers: $markers"]} {
  exit 0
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
