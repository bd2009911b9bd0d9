# Implementation settings of lbt_engine, one file a stage

set settings_dir [file join [file dirname [file normalize [info script]]] settings]
foreach stage {kit synthesis floorplan placement clock} {
  source $settings_dir/$stage.tcl
}
