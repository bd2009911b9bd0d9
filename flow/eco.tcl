# Timing repair on the routed block, one mode a round, with only the changed nets routed again

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/routing.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/eco_hold.tcl
source $flow_dir/rename_nets.tcl

set stage_start [clock seconds]
set mode $::env(ECO_MODE)
if {$mode ni $eco_modes} {
  error "ECO_MODE $mode is none of $eco_modes"
}
set sweep $::env(ECO_SWEEP)
set pass $::env(ECO_PASS)
set session ${sweep}_${mode}_${pass}
set first_session [expr {$sweep == 0 && $mode eq [lindex $eco_modes 0] && $pass == 0}]
set stage_input [expr {$first_session ? "5_route.odb" : "5_eco.odb"}]
set logs_dir [file join $build_dir logs]
set again_flag $build_dir/5_eco_repair_again
set changed_flag $build_dir/5_eco_changed
file delete -force $again_flag
if {$first_session} {
  file delete -force $changed_flag
}

# Extraction, and the detailed route further down, run in sessions of their own
proc run_session {script log args} {
  global flow_dir
  exec env {*}$args openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit -log $log \
    $flow_dir/$script >@ stdout 2>@ stderr
}

proc read_extracted {database spef log} {
  run_session eco_extract.tcl $log ECO_DB=$database ECO_SPEF=$spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The route stage's markers set the limit of the route session, so a missing report stops the
# stage before any work
puts "Markers of the route stage: [count_markers $reports_dir/route_drc.rpt]"

load_design $stage_input
set block [ord::get_db_block]
rename_nets_apart

# Extracted timing before. 5_eco.spef always holds the parasitics of 5_eco.odb.
if {$first_session} {
  read_extracted $build_dir/5_route.odb $build_dir/5_eco_route.spef $logs_dir/5_eco_extract_route.log
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_eco.spef
  }
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  load_sdc $func_sdc
} elseif {$mode eq "shift"} {
  load_shift_sdc [file join [file dirname $flow_dir] constraints $mode.sdc]
} else {
  read_sdc_strict [file join [file dirname $flow_dir] constraints $mode.sdc]
  set_layer_parasitics
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage_slacks $reports_dir/eco_${session}_before.txt
exec cat $reports_dir/eco_${session}_before.txt >@ stdout
if {$mode eq [lindex $eco_modes 0]} {
  write_sdc -no_timestamp $build_dir/5_eco.sdc
}

# A mode that meets setup and hold is left alone. Repair to the margin where nothing fails would
# add buffers whose routed nets can take more slack from a neighbour than they give.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_failed [expr {$mode eq "func" && [sta::worst_slack_scene $slow max] < 0}]
set hold_failed [expr {[sta::worst_slack_scene $slow min] < 0 || [sta::worst_slack_scene $fast min] < 0}]
proc keep_database {} {
  global first_session build_dir stage_start mode
  if {$first_session} {
    file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
    file copy -force $build_dir/5_eco_route.spef $build_dir/5_eco.spef
  }
  puts [format "ECO %s: %.1f min, no change" $mode [expr {([clock seconds] - $stage_start) / 60.0}]]
  exit 0
}
# Register clock pins over the slew bound at SS, in the first session only. Each moves to the
# nearest leaf below the branch that drives it, one buffer level down like the registers around it.
# On r26 a weight write data register hung straight on a branch net 56 um long and read 62.5 ps
# of slew at TT against the 60 ps limit (76.0 ps at SS here).
proc clock_pin_moves {} {
  global eco_clock_pin_slew_ps
  set moves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]] || [get_property $pin slew_max] <= $eco_clock_pin_slew_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set branch [$iterm getNet]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set nearest ""
    set nearest_distance Inf
    foreach load [$branch getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set leaf [[$inst findITerm Y] getNet]
      set registers 0
      foreach leaf_load [$leaf getITerms] {
        if {[$leaf_load isInputSignal] && [regexp {^(DFF|SDF)} [[[$leaf_load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$registers > 0 && $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "[get_full_name $pin]: [format %.1f [get_property $pin slew_max]] ps of slew at SS and no leaf below [$branch getName]"
    }
    lappend moves [list $iterm $nearest [get_full_name $pin] [get_property $pin slew_max]]
  }
  foreach move $moves {
    lassign $move iterm leaf name slew
    $iterm disconnect
    $iterm connect $leaf
    puts [format "Clock pin %s (%.1f ps at SS) moved to leaf %s" $name $slew [$leaf getName]]
  }
  return [llength $moves]
}
proc clock_pins_over {} {
  global eco_clock_pin_slew_ps
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin slew_max] > $eco_clock_pin_slew_ps} {
      incr count
    }
  }
  return $count
}
set clock_pins_moved [expr {$first_session ? [clock_pins_over] : 0}]
puts "Register clock pins over $eco_clock_pin_slew_ps ps of slew at SS: $clock_pins_moved"

if {!$setup_failed && !$hold_failed && $clock_pins_moved == 0} {
  puts "Setup and hold met in mode $mode: no repair"
  keep_database
}

# Cells and connections before the repair
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set terms_before [dict create]
foreach net [$block getNets] {
  dict set terms_before [$net getName] [net_terms $net]
}

# Hold misses on the extracted timing, for the fallback below
set hold_misses {}
if {$hold_failed} {
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend hold_misses [get_property $end endpoint]
  }
}

# Repair
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

if {$clock_pins_moved > 0} {
  set clock_pins_moved [clock_pin_moves]
  set setup_failed [expr {$mode eq "func" && [sta::worst_slack_scene $slow max] < 0}]
  set hold_failed [expr {[sta::worst_slack_scene $slow min] < 0 || [sta::worst_slack_scene $fast min] < 0}]
}
if {$setup_failed} {
  # No buffer removal, which ignores the electrical margin (flow/route.tcl)
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin_ps -repair_tns 100 -verbose
}
if {$hold_failed} {
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_max_buffer_percent -verbose
}

# Legalize the new and resized cells around the others, which stay put
set locked {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name ([[$inst getMaster] getName])"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized "$name ([lindex [dict get $cells_before $name] 0] to [[$inst getMaster] getName])"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# repair_timing -hold judges on the incremental global route's estimates, and can leave a miss of
# the extracted timing alone: r23's ECO found u_energy/snapshot_inverted[1005]_reg/D at -3.0 ps at FF,
# repaired nothing and reported +5.1 ps. Each such miss then gets one delay cell in front of its pin,
# where its setup slack allows.
if {[llength $added] == 0 && [llength $resized] == 0 && $clock_pins_moved == 0 && [llength $hold_misses] > 0} {
  foreach pin $hold_misses {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $eco_hold_fallback_setup_ps} {
      puts "Hold miss at $name left: setup slack $setup ps"
      continue
    }
    set inst [get_cells -of_objects $pin]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    # insert_buffer appends a number to the names that it is given
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_hold_fallback_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold -net_name net_hold]]
    lappend added "[$cell getName] ([[$cell getMaster] getName]) before $name"
  }
}
puts "New cells: [llength $added]"
foreach line $added {
  puts "  $line"
}
puts "Resized cells: [llength $resized]"
foreach line $resized {
  puts "  $line"
}
if {[llength $added] == 0 && [llength $resized] == 0 && $clock_pins_moved == 0} {
  global_route -end_incremental -allow_congestion
  keep_database
}
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set failed [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "detailed placement: $message"
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires. The resizer has already taken the wires off
# the nets that it cut.
set moved_nets 0
foreach net [lindex [routable_nets] 1] {
  set name [$net getName]
  set moved [expr {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$moved || ![dict exists $cells_before [$inst getName]]
        || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
      set moved 1
      break
    }
  }
  if {$moved} {
    odb::dbWire_destroy [$net getWire]
    incr moved_nets
  }
}
global_route -end_incremental -allow_congestion -verbose
set unwired [llength [lindex [routable_nets] 0]]
puts "Nets to route again: $unwired, of them $moved_nets with wires before the legalization"

# Detailed route in a session of its own, after the access points of every pin, the new cells'
# included, are stored in the database
if {$unwired == 0} {
  error "cells changed, but no net to route"
}
pin_access -verbose 1
write_db $build_dir/5_eco_placed.odb
file delete -force $build_dir/5_eco_route_again $build_dir/5_eco_routed_nets.txt
for {set round 0} {$round <= $eco_marker_retries} {incr round} {
  set session_env [list ECO_MODE=$mode ECO_SESSION=$session ECO_ROUTE_ROUND=$round]
  run_session eco_route.tcl $logs_dir/5_eco_${session}_route_$round.log {*}$session_env
  if {![file exists $build_dir/5_eco_route_again]} {
    run_session eco_check.tcl $logs_dir/5_eco_${session}_check_$round.log {*}$session_env
  }
  if {![file exists $build_dir/5_eco_route_again]} {
    break
  }
  file delete $build_dir/5_eco_route_again
}

# Extracted timing after
read_extracted $build_dir/5_eco.odb $build_dir/5_eco.spef $logs_dir/5_eco_${session}_extract.log
report_stage_slacks $reports_dir/eco_${session}_after.txt
exec cat $reports_dir/eco_${session}_after.txt >@ stdout
report_cells $reports_dir/eco_cells.txt

# The repair sees estimated parasitics on the nets that it cuts or adds, and the routed ones can
# come back faster, also on paths that it did not repair but whose nets it split. Another pass
# then repairs on the extracted result, and once every mode has had its passes, another sweep
# over the modes follows any change, since one mode's buffers move the others' paths too.
set hold_after [expr {1e12 * min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}]
if {$hold_after < 0 && $pass + 1 < $eco_passes} {
  puts [format "Hold %.1f ps after pass %d: another pass follows" $hold_after $pass]
  close [open $again_flag w]
}
if {$sweep + 1 < $eco_sweeps} {
  close [open $changed_flag w]
}
puts [format "ECO %s: %.1f min" $mode [expr {([clock seconds] - $stage_start) / 60.0}]]
