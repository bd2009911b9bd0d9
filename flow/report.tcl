# Timing and area reports shared by the stages

# Unit of a pin or port: the first instance name on its path
proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

proc path_summary {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  set slack [expr {[get_property $path_end slack]}]
  return [list $slack $start $end $stages]
}

# Path groups follow the capture clock, so the worst of each search is taken across groups
proc worst_paths {paths count} {
  set summaries [lmap path_end $paths { path_summary $path_end }]
  return [lrange [lsort -real -index 0 $summaries] 0 [expr {$count - 1}]]
}

proc print_path_row {channel label summary} {
  lassign $summary slack start end stages
  puts $channel [format "%-28s %8.1f %4d  %-14s %-14s %s -> %s" $label $slack $stages \
    [unit_of $start] [unit_of $end] $start $end]
}

proc print_path_header {channel first} {
  puts $channel [format "%-28s %8s %4s  %-14s %-14s %s" $first "slack" "cells" "from unit" "to unit" "startpoint -> endpoint"]
}

# Worst setup paths at the slow corner: per clock pair, per endpoint unit, and the worst overall
proc report_setup_paths {file {count 30}} {
  set channel [open $file w]
  puts $channel "Setup at the slow corner (ps)"
  set scene [sta::find_scene slow]
  puts $channel [format "worst slack %.1f, total negative slack %.1f" \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $channel ""

  print_path_header $channel "launch -> capture"
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach launch $clocks {
    foreach capture $clocks {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -scenes slow \
        -path_delay max -group_path_count 1]
      foreach path_end $paths {
        print_path_row $channel "$launch -> $capture" [path_summary $path_end]
      }
    }
  }
  puts $channel ""

  set endpoints [dict create]
  foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI]] {
    if {![string match spare_* [get_full_name $pin]]} {
      dict lappend endpoints [unit_of [get_full_name $pin]] $pin
    }
  }
  print_path_header $channel "endpoint unit"
  foreach unit [lsort [dict keys $endpoints]] {
    set paths [find_timing_paths -to [dict get $endpoints $unit] -scenes slow -path_delay max -group_path_count 1]
    foreach summary [worst_paths $paths 1] {
      print_path_row $channel $unit $summary
    }
  }
  puts $channel ""

  print_path_header $channel "worst $count endpoints"
  set paths [find_timing_paths -scenes slow -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  set index 1
  foreach summary [worst_paths $paths $count] {
    print_path_row $channel $index $summary
    incr index
  }
  close $channel
}

# Cell area, utilization as signoff defines it, and the share of each threshold voltage
proc report_cells {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set counts [dict create cells 0 taps 0 macros 0 L 0 R 0 SL 0 buffers 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
      if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
      }
      if {[string match BUF* [$master getName]]} {
        dict incr counts buffers
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set channel [open $file w]
  puts $channel [format "core %.1f um2" $core_area]
  foreach kind {cells taps macros} {
    puts $channel [format "%-7s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  puts $channel [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
  puts $channel [format "buffers %d" [dict get $counts buffers]]
  set cells [dict get $counts cells]
  foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-5s %7d  %5.1f%%" $name [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max(1, $cells)}]]
  }
  close $channel
}

# Clock arrival at register and macro clock pins in functional mode, at the slow corner:
# a summary for the stage log, with test_mode and scan_en held low while it runs
proc report_clock_arrivals {file clocks} {
  set held [get_ports {test_mode scan_en}]
  set_case_analysis 0 $held
  set channel [open $file w]
  puts $channel [format "%-10s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count min median max spread "latest sink"]
  foreach clock $clocks {
    set arrivals [dict create registers {} macros {}]
    set latest [dict create]
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(DFF|SDF)} $cell]} {
        set kind registers
      } elseif {[string match fakeram* $cell]} {
        set kind macros
      } else {
        continue
      }
      if {[lsearch [lmap item [get_property $pin clocks] { get_name $item }] $clock] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      dict lappend arrivals $kind $arrival
      if {![dict exists $latest $kind] || $arrival > [lindex [dict get $latest $kind] 0]} {
        dict set latest $kind [list $arrival [get_full_name $pin]]
      }
    }
    foreach kind {registers macros} {
      set values [lsort -real [dict get $arrivals $kind]]
      set count [llength $values]
      if {$count == 0} {
        continue
      }
      puts $channel [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $kind $count [lindex $values 0] \
        [lindex $values [expr {$count / 2}]] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [lindex [dict get $latest $kind] 1]]
    }
  }
  close $channel
  unset_case_analysis $held
}

# Conditions that stop the flow: SDC names that match nothing, unconstrained endpoints,
# macros off the core or on top of each other, and cells without their supplies
proc read_sdc_strict {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 1 "reading $file: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $text]
  if {$unmatched > 0} {
    utl::error FLW 2 "$file names $unmatched objects that match nothing"
  }
}

# Shift constraints with every chain timed, as sign-off times them. With scan_en held at 1 at its
# port, the condition of the kit's ICG arcs is true and OpenSTA turns off their default arc, the only
# one with a rising edge, so the registers behind a clock gate get no active edge: on the release 1.0
# final database shift.sdc as it stands left 11,676 endpoints unconstrained and timed 2,045 of 10,391
# SI pins. The scan flops' SE pins are held at 1 instead and the gates' SE left free.
# The pins are held before the SDC is read, and its constant on scan_en is dropped, because the
# port budgets count from a register clock pin near the mean clock arrival, which the SDC picks when
# it is read. Picked with the gated registers left out, it landed 8.9 ps earlier than sign-off's on
# r16, where hresp showed +4.9 ps of hold at FF against sign-off's -4.0 ps.
# Returns the held SE pins, so that a caller can free them again.
proc read_shift_sdc {file} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/SE]
    }
  }
  set_case_analysis 1 $pins
  rename set_case_analysis set_case_analysis_of_sdc
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      return
    }
    set_case_analysis_of_sdc $value $objects
  }
  set failed [catch {read_sdc_strict $file} message]
  rename set_case_analysis {}
  rename set_case_analysis_of_sdc set_case_analysis
  if {$failed} {
    error $message
  }

  constrain_mode_pins 0
  return $pins
}

# Paths from the mode pins where the flow leaves them free. Sign-off's modes hold both pins by case
# analysis; scripts/scan_en_timing.tcl times scan_en at sign-off.
# - test_mode is set before the first shift and held to the last capture: one tclk period, no hold.
# - scan_en into each controller's scan_en synchronizer (u_scan_en_sync), which samples it on the
#   PLL clock, to which it has no clock relation: one tclk period, no hold, so that it arrives
#   within the tclk cycle in which it moved.
# - scan_en into each controller's tclk_enable register, on the falling edge of tclk: half a tclk
#   period from the launching rise, the port's 4.0 ns budget included, less margin_ps. The
#   register samples scan_en while tclk runs, so this is a real half-cycle path.
# - scan_en into the SE pins of the scan flops and clock gates, and every other load: settled
#   before the first capture pulse (scan_en_settle_ps), which comes before the next shift edge.
#   No hold check here, where those registers run on the PLL clocks; the sign-off check times the
#   SE pins' hold against tclk.
proc constrain_mode_pins {margin_ps} {
  global mode_pin_max_delay_ps scan_en_enable_max_delay_ps scan_en_settle_ps
  set test_mode [get_ports test_mode]
  set_max_delay $mode_pin_max_delay_ps -from $test_mode
  set_false_path -hold -from $test_mode

  set scan_en [get_ports scan_en]
  set synchronizers [get_pins {u_occ_core/u_scan_en_sync/stage1*/D u_occ_smp/u_scan_en_sync/stage1*/D}]
  set enables [get_pins {u_occ_core/tclk_enable*/D u_occ_smp/tclk_enable*/D}]
  if {[llength $synchronizers] != 2 || [llength $enables] != 2} {
    error "constrain_mode_pins: expected two scan_en synchronizers and two tclk_enable registers,\
      found [llength $synchronizers] and [llength $enables]"
  }
  set_max_delay $scan_en_settle_ps -from $scan_en
  set_max_delay $mode_pin_max_delay_ps -from $scan_en -to $synchronizers
  set_max_delay [expr {$scan_en_enable_max_delay_ps - $margin_ps}] -from $scan_en -to $enables
  set_false_path -hold -from $scan_en
}

proc check_flow_health {} {
  set problems {}

  # The spare flops' clocks are tied off, so they are the only unclocked registers allowed
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -no_clock -verbose
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[regexp {unconstrained endpoint} $text]} {
    lappend problems "unconstrained endpoints"
  }
  set unclocked {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unclocked register/latch pin} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line - pin]} {
      if {![regexp {^spare_[0-9]+_[0-9]+_SDFHx1/CLK$} $pin]} {
        lappend unclocked $pin
      }
    } else {
      set listing 0
    }
  }
  if {[llength $unclocked] > 0} {
    lappend problems "[llength $unclocked] unclocked registers, for example [lindex $unclocked 0]"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
          || [$box yMax] > [$core yMax] || ![$inst isFixed]} {
        lappend problems "macro [$inst getName] off the core or not fixed"
      }
    }
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] < 0} {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
          lappend problems "macros [$first getName] and [$second getName] overlap"
        }
      }
    }
  }

  if {[llength $problems] > 0} {
    utl::error FLW 3 "[llength $problems] problems: [lrange $problems 0 9]"
  }
  puts "Flow checks: every endpoint constrained, macros legal, every supply pin connected"
}
