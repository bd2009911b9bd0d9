# ECO on the routed block: timing repair from extracted parasitics, and nets left with router
# markers routed again

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl
source $flow_dir/settings/detail_route.tcl
source $flow_dir/settings/eco.tcl

load_design 5_route.odb
set ::clock_tree_built 1
load_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extracted parasitics, one SPEF read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage_slacks $reports_dir/eco_before.txt
exec cat $reports_dir/eco_before.txt >@ stdout

# Nets named in the router's last report
set channel [open $reports_dir/route_drc.rpt]
set report [read $channel]
close $channel
set marked {}
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  if {$name ni {VDD VSS} && $name ni $marked} {
    lappend marked $name
  }
}
puts "Nets with router markers: [llength $marked] $marked"

# Masters before the repair, so that new and resized cells can be found after it
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -setup -setup_margin $eco_setup_margin_ps
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_max_buffer_percent

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "New and resized cells: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new or resized cell, and of the marked nets, are taken out
set rerouted 0
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  dict set nets $name $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Nets routed again: $rerouted"
global_route -end_incremental -allow_congestion

set_thread_count $route_threads
detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [regexp -all -line {^\s*violation type:} [exec cat $reports_dir/eco_drc.rpt]]
puts "Detailed route violations after the ECO: $violations"

write_stage 5_eco
