# Nets left with router markers after detailed routing are routed again

source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/routing.tcl
source $flow_dir/settings/detail_route.tcl

load_design 5_route.odb
set block [ord::get_db_block]

# Nets named in the router's last report
set channel [open $reports_dir/route_drc.rpt]
set report [read $channel]
close $channel
set names {}
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  if {$name ni {VDD VSS} && $name ni $names} {
    lappend names $name
  }
}
puts "Nets with router markers: [llength $names] $names"

if {[llength $names] > 0} {
  set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion

  set_thread_count $route_threads
  detailed_route -output_drc $reports_dir/route_fix_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports_dir/route_fix_drc.rpt]]
  puts "Detailed route violations after the fix: $violations"
}

write_stage 5_route_fix
