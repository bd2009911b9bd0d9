# Fill, final database, netlist and DEF, and the technology for the stream

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/rename_nets.tcl

load_design 5_vt.odb
set ::clock_tree_built 1
load_sdc $func_sdc
set_propagated_clock [all_clocks]

filler_placement $filler_cells
check_placement -verbose
report_cells $reports_dir/final_cells.txt
exec cat $reports_dir/final_cells.txt >@ stdout

rename_nets_apart

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Run-time copy of the kit's KLayout technology. Its LEF paths count from the DEF's folder
# and point into the kit's own tree, so they are replaced by absolute ones.
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lefs [join [lmap lef [concat [list $tech_lef] [stdcell_lefs] [macro_lefs]] { string cat <lef-files> $lef </lef-files> }] ""]
set count [regsub -all {<lef-files>[^<]*</lef-files>} $technology "" technology]
if {$count == 0} {
  error "no LEF entry in $platform_dir/KLayout/asap7.lyt"
}
set technology [string map [list </lefdef> "$lefs</lefdef>"] $technology]
set technology [regsub {<base-path>[^<]*</base-path>} $technology "<base-path>$platform_dir/KLayout</base-path>"]
set channel [open $build_dir/asap7.lyt w]
puts -nonewline $channel $technology
close $channel

# Extracted timing, once the final files are written, since extraction drops the router's patches.
# The one SPEF is read for each corner, so that hold at the fast corner sees it too.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_slacks $reports_dir/final_slacks.txt
report_setup_paths $reports_dir/final_setup.txt
exec cat $reports_dir/final_slacks.txt >@ stdout

# Stream and picture
set cell_gds [lmap flavour $vt_flavours { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [vt_suffix $flavour] }]
exec klayout -zz -r $flow_dir/stream.py -rd def_file=$build_dir/6_final.def -rd technology=$build_dir/asap7.lyt \
  -rd top=$::env(TOP) -rd cell_files=$cell_gds -rd empty_cells=$empty_cells -rd out=$build_dir/6_final.gds >@ stdout 2>@ stderr
exec klayout -zz -r $flow_dir/layout_image.py -rd gds=$build_dir/6_final.gds -rd layers=$platform_dir/KLayout/asap7.lyp \
  -rd out=$build_dir/6_final.png -rd width=$image_width -rd height=$image_height >@ stdout 2>@ stderr
