# Slack summary of a stage: setup at the slow corner, hold at both

proc report_stage_slacks {file} {
  set channel [open $file w]
  set slow [sta::find_scene slow]
  puts $channel [format "setup slow  WNS %8.1f ps  TNS %10.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "hold  %-5s WNS %8.1f ps  TNS %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $channel
}

proc count_buffers {database file} {
  set command [list openroad -no_init -no_splash -exit [file dirname $::flow_dir]/scripts/buffer_count.tcl]
  set failed [catch {exec env DB=$database {*}$command >$file 2>@1} message]
  exec cat $file >@ stdout
  if {$failed} {
    error "buffer count of $database failed, see $file"
  }
}
