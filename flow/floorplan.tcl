# Floorplan stage: outline, macros, taps, pins, power grid and scan flops

source [file dirname [info script]]/setup.tcl

load_design 1_synth.v
load_sdc $func_sdc

# Outline from the synthesized area, the growth still to come, taps and macros
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set twin SDFHx${drive}_ASAP7_75t_$flavour
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    incr flops
  }
}
set repair_growth [expr {$growth_repair_tree * ($cell_area + $scan_growth)}]
set hold_area [expr {$planned_hold_buffers * [master_area $hold_buffer_cell]}]
set tap_area [expr {($core_height / $row_height) * (2 + $core_width / $tap_distance) * [master_area $tap_cell]}]
set final_area [expr {$cell_area + $scan_growth + $repair_growth + $hold_area + $tap_area}]
set derived_core [expr {($final_area + $macro_area) / $target_utilization}]
set derived_width [expr {sqrt($derived_core / $aspect_ratio)}]
set derived_height [expr {$derived_width * $aspect_ratio}]

puts "Outline derivation"
puts [format "  synthesized cells        %9.1f um2" $cell_area]
puts [format "  scan flops (%5d)        %9.1f um2" $flops $scan_growth]
puts [format "  repair and tree (%2.0f%%)    %9.1f um2" [expr {100 * $growth_repair_tree}] $repair_growth]
puts [format "  hold buffers (%5d)      %9.1f um2" $planned_hold_buffers $hold_area]
puts [format "  taps                     %9.1f um2" $tap_area]
puts [format "  macros                   %9.1f um2" $macro_area]
puts [format "  core at %.0f%%             %9.1f um2, %.1f x %.1f um" [expr {100 * $target_utilization}] \
  $derived_core $derived_width $derived_height]
set grid_width [expr {round($derived_width / $site_width) * $site_width}]
set grid_height [expr {round($grid_width * $aspect_ratio / $row_height) * $row_height}]
puts [format "  on the site and row grid %.3f x %.3f um" $grid_width $grid_height]
puts [format "  committed outline        %9.1f um2, %.3f x %.3f um (%+.1f%% of the derived area)" \
  [expr {$core_width * $core_height}] $core_width $core_height \
  [expr {100.0 * ($core_width * $core_height / $derived_core - 1)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_flow_layers

source $flow_dir/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# Scan flops replace the functional ones before placement
if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
  global_connect
}

report_design_area
write_stage 2_floorplan
