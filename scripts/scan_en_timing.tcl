# Timing of scan_en, which every mode of sign-off holds constant, at SS and FF with the SDCs' derates
# Run: DB=build/lbt_engine/6_final.odb openroad -no_init -exit scripts/scan_en_timing.tcl
#
# The tester moves scan_en up to 4.0 ns after a rise of tclk, counted from the mean tclk arrival at
# the registers in shift (the test pins' 40% budget), and only while tclk is high (specification,
# Test). Each session reads one corner, the extracted routing and a mode's SDC with scan_en's constant
# dropped, so that the port's input delay binds:
# - shift: scan_en into each controller's tclk_enable register, against the falling edge of tclk that
#   samples it, half a period after the launch. scan_en into the SE pins of the scan flops and clock
#   gates, against the next rise of tclk (the next shift edge; for the hclk domain, which stays on
#   tclk, also its capture edge), and their hold against the launching rise. scan_en into the
#   controllers' scan_en synchronizers, which sample it on the PLL clock with no clock relation to
#   tclk, bounded by one tclk period without a hold check, as the flow bounds them.
# - capture: scan_en into the SE pins of the registers that each controller's capture pulses clock,
#   against the first capture pulse. That pulse leaves the PLL port no earlier than four PLL periods
#   after the falling tclk edge at the port (the controller's path: tclk_enable, two synchronizer
#   stages, two states), which set_max_delay of 5000 + 4 x period from the port's launch edge puts
#   ahead of the true pulse by the controller's tclk latency and clock-to-output. The port's budget
#   counts from the shift tree's mean tclk arrival, measured in the shift session at the same corner.
# The check fails on a negative slack, and on a path, a pin group or a session that is missing.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]
set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]

proc fail {message} {
  puts "scan_en_timing: $message"
  puts "SCAN_EN TIMING FAIL"
  exit 1
}

# Liberty of one corner, the database and its extracted routing
proc open_corner {corner} {
  global db_file platform_dir
  foreach file [concat [stdcell_liberty $corner] [macro_liberty]] {
    read_liberty $file
  }
  read_db $db_file
  source $platform_dir/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "$db_file has no routing"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_en_timing_[pid].spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

# A mode's SDC as sign-off reads it, without the constant on the scan_en port
proc read_sdc_free_scan_en {file} {
  set ::clock_tree_built 1
  rename set_case_analysis set_case_analysis_of_sdc
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      return
    }
    set_case_analysis_of_sdc $value $objects
  }
  set failed [catch {read_sdc $file} message]
  rename set_case_analysis {}
  rename set_case_analysis_of_sdc set_case_analysis
  if {$failed} {
    error "reading $file: $message"
  }
}

# Every load pin of the scan_en port, through the buffers and inverters of its tree
proc scan_en_loads {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port scan_en"
  }
  set loads {}
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# The timer's SE pins among the loads. Names hold escaped brackets, written differently by the
# database and the timer, so the pins are matched on names without the escapes rather than looked up.
proc se_pins {loads} {
  set wanted {}
  foreach load $loads {
    if {[string match */SE $load]} {
      dict set wanted [string map {\\ {}} [string range $load 0 end-3]] 1
    }
  }
  set pins {}
  set cells [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*"]
  foreach pin [get_pins -of_objects $cells -filter "lib_pin_name == SE"] {
    if {[dict exists $wanted [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $wanted]} {
    error "[dict size $wanted] SE pins on the scan_en tree, but [llength $pins] found in the timer"
  }
  return $pins
}

# Worst path into pins, as {slack startpoint endpoint}, or {} where none is timed. With from_port,
# only paths that start at scan_en count (report_checks -from scan_en does not end here, since scan_en
# gates clocks).
proc worst_path {pins delay {from_port 0}} {
  set worst {}
  set count [expr {$from_port ? 20 : 1}]
  foreach end [find_timing_paths -to $pins -path_delay $delay -group_path_count $count \
                 -endpoint_path_count $count -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    if {$from_port && $start ne "scan_en"} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $start [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc result {corner view item pins delay {from_port 0}} {
  set worst [worst_path $pins $delay $from_port]
  if {$worst eq {}} {
    error "$corner $view $item: no timed path from scan_en"
  }
  lassign $worst slack start end
  puts [format "RESULT %s %s %s %d %.1f %s" $corner $view $item [llength $pins] $slack $end]
  if {$slack < 0 && !$from_port} {
    set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    set missed [llength [lsearch -all -inline -not [lmap pin $pins { expr {[get_property $pin $property] < 0} }] 0]]
    puts "scan_en_timing: $corner $view $item misses at $missed of [llength $pins] pins"
  }
}

proc measure_shift {corner} {
  global project_dir mode_pin_max_delay_ps
  open_corner $corner
  read_sdc_free_scan_en $project_dir/constraints/shift.sdc

  set loads [scan_en_loads]
  set synchronizers [lsearch -all -inline -glob $loads {u_occ_*/u_scan_en_sync/*}]
  set se_pins [se_pins $loads]
  set others [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $loads {*/SE}] {u_occ_*/u_scan_en_sync/*}]
  if {[llength $synchronizers] != 2} {
    error "expected two scan_en synchronizers among the loads of scan_en, found: $synchronizers"
  }
  # The only other loads are the controllers' gates in front of tclk_enable
  foreach pin $others {
    if {![string match u_occ_core/* $pin] && ![string match u_occ_smp/* $pin]} {
      error "scan_en drives $pin, which no part of this check times"
    }
  }
  if {[llength $se_pins] < 1000} {
    error "only [llength $se_pins] SE pins hang on scan_en"
  }
  puts "scan_en_timing: $corner shift, [llength $se_pins] SE pins, synchronizers $synchronizers, gates $others"

  # The asynchronous synchronizers: one tclk period, no hold check
  set_max_delay $mode_pin_max_delay_ps -from [get_ports scan_en] -to [get_pins $synchronizers]
  set_false_path -hold -from [get_ports scan_en] -to [get_pins $synchronizers]

  set reference [mean_clock_arrival tclk]
  puts [format "RESULT %s shift reference 0 %.1f mean_tclk_arrival" $corner $reference]
  result $corner shift enable_core_setup [get_pins u_occ_core/tclk_enable*/D] max 1
  result $corner shift enable_smp_setup [get_pins u_occ_smp/tclk_enable*/D] max 1
  result $corner shift se_setup $se_pins max
  result $corner shift se_hold $se_pins min
  result $corner shift synchronizer_setup [get_pins $synchronizers] max
}

proc measure_capture {corner reference} {
  global project_dir
  open_corner $corner
  read_sdc_free_scan_en $project_dir/constraints/capture.sdc

  # The port budget as in shift, from the shift tree's mean tclk arrival
  set port [get_ports scan_en]
  set_input_delay -clock tclk -max [expr {4000.0 + $reference}] $port
  set_input_delay -clock tclk -min $reference $port
  set_false_path -hold -from $port

  # The SE pins by the clocks of their cells' clock pins, read once after a full timing update
  report_worst_slack -max
  set by_clock {}
  foreach pin [se_pins [scan_en_loads]] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} {
      error "no clock pin beside [get_full_name $pin]"
    }
    foreach item [get_property $clock_pin clocks] {
      dict lappend by_clock [get_name $item] $pin
    }
  }
  foreach {domain clock} {core clk_core_capture smp clk_smp_capture} {
    if {![dict exists $by_clock $clock]} {
      error "no SE pin of a register on $clock"
    }
    set group [dict get $by_clock $clock]
    set master [get_property [get_clocks $clock] period]
    set bound [expr {5000.0 + 4.0 * $master}]
    set_max_delay $bound -from $port -to $group
    puts [format "scan_en_timing: %s capture, %d SE pins on %s, first pulse bound %.1f ps" \
      $corner [llength $group] $clock $bound]
    result $corner capture se_first_pulse_$domain $group max
  }
}

if {[info exists ::env(SCAN_EN_TIMING_CORNER)]} {
  source $project_dir/flow/settings.tcl
  source /opt/signoff/sdc.tcl
  set corner $::env(SCAN_EN_TIMING_CORNER)
  if {$::env(SCAN_EN_TIMING_VIEW) eq "shift"} {
    set failed [catch {measure_shift $corner} message]
  } else {
    set failed [catch {measure_capture $corner $::env(SCAN_EN_TIMING_REFERENCE)} message]
  }
  if {$failed} {
    fail $message
  }
  exit 0
}

# A new session for each corner and view, since a generated clock's latency mixes corners when
# several are loaded
if {![file exists $db_file]} {
  fail "no database $db_file"
}
set results {}
foreach corner {SS FF} {
  set reference ""
  foreach view {shift capture} {
    set ::env(SCAN_EN_TIMING_CORNER) $corner
    set ::env(SCAN_EN_TIMING_VIEW) $view
    set ::env(SCAN_EN_TIMING_REFERENCE) $reference
    if {[catch {exec openroad -no_init -no_splash -exit $script_file 2>@1} output]} {
      puts $output
      fail "the $corner $view session failed"
    }
    set found 0
    foreach line [split $output \n] {
      if {[string match "RESULT *" $line]} {
        if {[llength $line] != 7} {
          fail "unparsed line: $line"
        }
        lassign $line - - - item - value
        if {$item eq "reference"} {
          set reference $value
        } else {
          lappend results [lrange $line 1 end]
        }
        incr found
      } elseif {[string match "scan_en_timing: *" $line]} {
        puts $line
      }
    }
    set expected [expr {$view eq "shift" ? 6 : 2}]
    if {$found != $expected} {
      puts $output
      fail "the $corner $view session gave $found results instead of $expected"
    }
  }
}
unset ::env(SCAN_EN_TIMING_CORNER) ::env(SCAN_EN_TIMING_VIEW) ::env(SCAN_EN_TIMING_REFERENCE)

puts "scan_en_timing: $db_file, scan_en 4.0 ns after the mean tclk arrival (40% of tclk)"
puts [format "  %-6s %-8s %-26s %6s %10s  %s" corner view check pins "slack ps" "worst endpoint"]
set failed 0
foreach result $results {
  lassign $result corner view item count slack endpoint
  set verdict ""
  if {$slack < 0} {
    set verdict "  MISS"
    set failed 1
  }
  puts [format "  %-6s %-8s %-26s %6d %10.1f  %s%s" $corner $view $item $count $slack $endpoint $verdict]
}
if {$failed} {
  puts "SCAN_EN TIMING FAIL"
  exit 1
}
puts "SCAN_EN TIMING PASS"
