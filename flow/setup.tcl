# Libraries, corners and parasitics shared by the OpenROAD stages

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set reports_dir $::env(REPORTS)
set func_sdc $::env(FUNC_SDC)
file mkdir $reports_dir

set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

# Arcs of the fast view missing from the slow one (xp cells, never used), and the
# single fakeram views read for both corners
suppress_message STA 1111
suppress_message STA 1140

# Slow corner for setup, fast for hold
define_corners slow fast
foreach file [concat [stdcell_liberty SS] [macro_liberty]] {
  read_liberty -corner slow $file
}
foreach file [concat [stdcell_liberty FF] [macro_liberty]] {
  read_liberty -corner fast $file
}

proc load_design {stage_input} {
  global tech_lef build_dir
  if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat [stdcell_lefs] [macro_lefs]] {
      read_lef $lef
    }
    read_verilog $build_dir/$stage_input
    link_design $::env(TOP)
  } else {
    read_db $build_dir/$stage_input
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Scan enable and test mode stay free in the flow, so that the scan inputs' paths are timed
# and get their hold repair; the mode SDCs hold them at their values for sign-off.
proc load_sdc {file} {
  global free_mode_ports scan_en_enable_func_margin_ps
  read_sdc_strict $file
  unset_case_analysis [get_ports $free_mode_ports]
  constrain_mode_pins $scan_en_enable_func_margin_ps
  set_layer_parasitics
}

proc set_flow_layers {} {
  global signal_layers clock_layers routing_adjustment
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
}

# Shift constraints with every chain timed (read_shift_sdc in report.tcl)
proc load_shift_sdc {file} {
  read_shift_sdc $file
  set_layer_parasitics
}

# New cells get their supply pins before each save
proc write_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
  write_sdc -no_timestamp $build_dir/$name.sdc
}
