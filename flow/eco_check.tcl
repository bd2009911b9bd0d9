# Check of the ECO stage's route with the router's checker, in a session of its own

# The router's own report covers only what it checked while routing, and with the other nets held
# as special wiring (r12) it missed 13 corner-spacing markers against them. Its checker runs here
# on the database read afresh, since in the route session it would reuse the router's own view.
# A marker that names a net routed in this pass sends its nets back to the router. The checker
# also reports markers at the edges of its tiles that are not real, so markers between two nets
# that this pass did not route are left out.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/eco.tcl
source [file dirname [info script]]/eco_hold.tcl

set build_dir $::env(BUILD_DIR)
set reports_dir $::env(REPORTS)
set mode $::env(ECO_MODE)
set session $::env(ECO_SESSION)
set round $::env(ECO_ROUTE_ROUND)
set_thread_count $eco_route_threads
read_db $build_dir/5_eco.odb

set channel [open $build_dir/5_eco_routed_nets.txt]
set routed_names [dict create]
foreach name [split [read -nonewline $channel] \n] {
  dict set routed_names $name 1
}
close $channel
if {[dict size $routed_names] == 0} {
  error "no routed nets listed in $build_dir/5_eco_routed_nets.txt"
}

set check_report $reports_dir/eco_${session}_check_${round}.rpt
drt::check_drc -output_file $check_report -marker_name eco_check
odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory eco_check]
set named {}
set markers 0
foreach names [marker_net_lists $check_report] {
  foreach name $names {
    if {[dict exists $routed_names $name]} {
      incr markers
      lappend named {*}$names
      break
    }
  }
}
puts "Markers of the check on [dict size $routed_names] nets routed in this pass: $markers"
if {$markers == 0} {
  exit 0
}
if {$round < $eco_marker_retries && [route_again [lsort -unique $named] "Markers of the check: $markers"]} {
  exit 0
}
puts "Markers of the check left after round $round: $markers, listed in $check_report"
