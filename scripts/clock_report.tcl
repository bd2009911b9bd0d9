# Insertion delay and skew of clk_core and clk_smp in functional and capture modes, at SS and FF
# Run: DB=build/lbt_engine/4_cts.odb openroad -no_init -exit scripts/clock_report.tcl

set insertion_limit 350.0
set skew_limit 80.0
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]
set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]

# Clock of each domain in each mode
set domain_clocks {
  func    {clk_core clk_core clk_smp clk_smp}
  capture {clk_core clk_core_capture clk_smp clk_smp_capture}
}

proc fail {message} {
  puts "clock_report: $message"
  puts "CLOCK REPORT FAIL"
  exit 1
}

# One corner and mode
# A session holds one corner only, because a generated clock's latency mixes corners when
# several are loaded.
proc measure {corner mode} {
  global db_file project_dir domain_clocks platform_dir clock_layers
  foreach file [concat [stdcell_liberty $corner] [macro_liberty]] {
    read_liberty $file
  }
  read_db $db_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers $clock_layers

  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Arrivals are the corner's own delays, without the SDC's OCV derates
  unset_timing_derate

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The extracted network reaches the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    puts "clock_report: $corner $mode, parasitics extracted from the routing"
  } else {
    estimate_parasitics -placement
    puts "clock_report: $corner $mode, parasitics estimated from placement"
  }

  # Flip-flop and macro clock pins, the controllers' own registers aside. Macros count as sinks
  # like the flip-flops, and their own range is printed as well. Arrivals are read only after a
  # full timing update, since a pin property asked for earlier can crash the timer.
  report_worst_slack -max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![string match u_occ_* [get_full_name $inst]]} {
      set ref [get_property $inst ref_name]
      lappend sinks [list $pin [get_full_name $inst] [string match DFFL* $ref] [string match fakeram* $ref]]
    }
  }

  foreach {domain clock} [dict get $domain_clocks $mode] {
    set arrivals {}
    set macro_arrivals {}
    foreach sink $sinks {
      lassign $sink pin name falling macro
      set clocks [lmap item [get_property $pin clocks] { get_name $item }]
      if {$clock ni $clocks} {
        continue
      }
      if {[llength $clocks] > 1} {
        error "$name is reached by $clocks in $mode mode"
      }
      set arrival [get_property $pin [expr {$falling ? "arrival_max_fall" : "arrival_max_rise"}]]
      lappend arrivals [list $arrival $name]
      if {$macro} {
        lappend macro_arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register is reached by $clock in $mode mode"
    }
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] earliest earliest_name
    lassign [lindex $sorted end] latest latest_name
    set macro_range -
    if {[llength $macro_arrivals]} {
      set macro_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    puts [list RESULT $corner $mode $domain $clock [llength $arrivals] \
      [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]] $latest_name $earliest_name $macro_range]
  }
}

if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  source $project_dir/flow/settings.tcl
  if {[catch {measure $::env(CLOCK_REPORT_CORNER) $::env(CLOCK_REPORT_MODE)} message]} {
    fail $message
  }
  exit 0
}

# A new session for each corner and mode
if {![file exists $db_file]} {
  fail "no database $db_file"
}
set results {}
foreach corner {SS FF} {
  foreach mode {func capture} {
    set ::env(CLOCK_REPORT_CORNER) $corner
    set ::env(CLOCK_REPORT_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -exit $script_file 2>@1} output]} {
      puts $output
      fail "the $corner $mode session failed"
    }
    set found 0
    foreach line [split $output \n] {
      if {[string match "RESULT *" $line]} {
        lappend results [lrange $line 1 end]
        incr found
      } elseif {[string match "clock_report: *" $line]} {
        puts $line
      }
    }
    if {$found != 2} {
      puts $output
      fail "the $corner $mode session gave $found results instead of 2"
    }
  }
}
unset ::env(CLOCK_REPORT_CORNER) ::env(CLOCK_REPORT_MODE)

puts "clock_report: $db_file, limits $insertion_limit ps insertion and $skew_limit ps skew"
puts [format "  %-6s %-8s %-8s %-17s %6s %10s %7s" corner mode domain clock sinks "insertion" skew]
set failed 0
foreach result $results {
  lassign $result corner mode domain clock count latest skew latest_name earliest_name macro_range
  set verdict ""
  if {$latest > $insertion_limit} {
    append verdict " insertion over"
    set failed 1
  }
  if {$skew > $skew_limit} {
    append verdict " skew over"
    set failed 1
  }
  puts [format "  %-6s %-8s %-8s %-17s %6d %10.1f %7.1f%s" $corner $mode $domain $clock $count $latest $skew $verdict]
  puts "         latest $latest_name, earliest $earliest_name, macro clock pins $macro_range"
}
if {$failed} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
