# SLVT data cells of the repaired block to LVT or RVT where the extracted slack allows

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl
source $flow_dir/settings/vt_recover.tcl

set build_dir $::env(BUILD_DIR)
set reports_dir $::env(REPORTS)
set logs_dir [file join $build_dir logs]
file mkdir $reports_dir $logs_dir
set role [expr {[info exists ::env(VT_ROLE)] ? $::env(VT_ROLE) : "stage"}]
set swap_file $build_dir/5_vt_swaps.txt

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

proc flavour_master {name suffix} {
  return [regsub {_(SL|L|R)$} $name _$suffix]
}

# Footprint of a master: site, size, symmetry, and every pin and obstruction shape. The threshold
# implants (LVTN, SLVTP and so on) are the one intended difference, so their shapes are compared
# by well type alone.
proc box_text {box} {
  if {[$box isVia]} {
    set layer [[$box getTechVia] getName]
  } else {
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getType] eq "IMPLANT"} {
      set layer "implant [string index $layer end]"
    }
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc footprint {master} {
  set site [$master getSite]
  set shape [list [$master getType] [expr {$site eq "NULL" ? "none" : [$site getName]}] \
    [$master getWidth] [$master getHeight] [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
  set terms {}
  foreach mterm [$master getMTerms] {
    set pins [lmap mpin [$mterm getMPins] { lsort [lmap box [$mpin getGeometry] { box_text $box }] }]
    lappend terms [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $pins]]
  }
  lappend shape [lsort -index 0 $terms]
  lappend shape [lsort [lmap box [$master getObstructions] { box_text $box }]]
  return $shape
}

# A swap keeps the placement and the wires only if both masters share their footprint, so every
# SLVT master of the libraries is held against its LVT and RVT twins
proc check_footprints {} {
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set masters [$master getName] $master
    }
  }
  set pairs 0
  set differing {}
  dict for {name master} $masters {
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set shape [footprint $master]
    foreach suffix {L R} {
      set twin [flavour_master $name $suffix]
      if {![dict exists $masters $twin]} {
        continue
      }
      incr pairs
      if {[footprint [dict get $masters $twin]] ne $shape} {
        lappend differing "$name and $twin"
      }
    }
  }
  if {$pairs == 0} {
    error "no SLVT master with an LVT or RVT twin in the libraries"
  }
  if {[llength $differing] > 0} {
    error "[llength $differing] master pairs differ in footprint, for example [lindex $differing 0]"
  }
  puts "Footprints: $pairs pairs of an SLVT master and its LVT or RVT twin, all alike"
}

proc is_kept {inst} {
  global vt_keep_instances vt_keep_masters
  foreach pattern $vt_keep_instances {
    if {[string match $pattern [get_full_name $inst]]} {
      return 1
    }
  }
  foreach pattern $vt_keep_masters {
    if {[string match $pattern [get_property $inst ref_name]]} {
      return 1
    }
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc read_swaps {} {
  global swap_file
  set swaps [dict create]
  set channel [open $swap_file]
  foreach line [split [read -nonewline $channel] \n] {
    if {[llength $line] != 3} {
      error "bad line in $swap_file: $line"
    }
    lassign $line name original final
    dict set swaps $name [list $original $final]
  }
  close $channel
  return $swaps
}

proc write_swaps {swaps} {
  global swap_file
  set channel [open $swap_file w]
  dict for {name masters} $swaps {
    puts $channel [list $name {*}$masters]
  }
  close $channel
}

# Sessions of one corner and one mode. The mode SDCs are read as sign-off reads them, so that the
# margin holds against its figures.
proc load_session {corner database mode} {
  global build_dir flow_dir
  foreach file [concat [stdcell_liberty $corner] [macro_liberty]] {
    read_liberty $file
  }
  read_db $database
  read_spef $build_dir/5_vt.spef
  set ::clock_tree_built 1
  set sdc [file join [file dirname $flow_dir] constraints $mode.sdc]
  if {$mode eq "shift"} {
    read_shift_sdc $sdc
  } else {
    read_sdc_strict $sdc
  }
}

# Setup kept for a metal-only fix on the compare-to-grant registers, as a larger setup uncertainty
# on their clock pins, which takes the place of the clock's own there. Only the swaps see it, so
# the check sessions still hold every endpoint to sign-off's own figures.
proc reserve_setup {mode} {
  global vt_reserve_registers vt_reserve_modes vt_reserve_ps vt_reserve_clock_uncertainty_ps
  if {$mode ni $vt_reserve_modes} {
    return
  }
  set pins {}
  foreach pattern $vt_reserve_registers {
    foreach inst [get_cells -hierarchical -quiet $pattern] {
      if {[string match SDFH* [get_property $inst ref_name]] && ![string match spare_* [get_full_name $inst]]} {
        lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no register matches $vt_reserve_registers"
  }
  set_clock_uncertainty -setup [expr {$vt_reserve_clock_uncertainty_ps + $vt_reserve_ps}] $pins
  puts "Setup reserve of $vt_reserve_ps ps on [llength $pins] registers"
}

proc worst_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Sub-sessions of one thread each, at most one fewer than the threads allowed, next to this one
proc run_sessions {jobs} {
  global flow_dir sessions_running sessions_failed
  set limit [expr {max(1, $::env(NUM_THREADS) - 1)}]
  set sessions_running 0
  set sessions_failed {}
  foreach job $jobs {
    while {$sessions_running >= $limit} {
      vwait sessions_running
    }
    lassign $job log environment
    puts "Session $log"
    set command [list env {*}$environment openroad -no_init -no_splash -threads 1 -exit -log $log \
      $flow_dir/vt_recover.tcl 2>@1]
    set channel [open |$command r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $channel $log]
    incr sessions_running
  }
  while {$sessions_running > 0} {
    vwait sessions_running
  }
  if {[llength $sessions_failed] > 0} {
    error "sessions failed, see [join $sessions_failed {, }]"
  }
}

proc session_output {channel log} {
  global sessions_running sessions_failed
  read $channel
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend sessions_failed $log
  }
  incr sessions_running -1
}

# Leakage of the standard cells at SS, with the activity that OpenSTA assumes by default
proc cell_leakage {} {
  set total 0.0
  foreach inst [get_cells *] {
    if {[string match fakeram* [get_property $inst ref_name]]} {
      continue
    }
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
  }
  return $total
}

switch $role {
  swap {
    # Swaps at SS in the binding mode, with the timing updated after each one. A swap stands if
    # every path through the cell and through its drivers, whose load changes with it, keeps the
    # margin, so the swaps on one path share its slack.
    set mode $::env(VT_MODE)
    set margin [dict get $vt_setup_margin_ps $mode]
    load_session SS $build_dir/5_eco.odb $mode
    reserve_setup $mode
    set candidates {}
    foreach inst [get_cells *] {
      set master [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_SL $master] || [is_kept $inst]} {
        continue
      }
      set pins [get_pins -of_objects $inst]
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
          lappend pins $driver
        }
      }
      # Slack only falls as the swaps go on, so a cell under the margin now is never tried
      if {[worst_slack $pins max] < $margin} {
        continue
      }
      set loads {}
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          lappend loads $load
        }
      }
      set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
      lappend candidates [list $inst $leakage $pins $loads]
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    puts "Candidates: [llength $candidates] SLVT cells off the clock network with slack over the margin"

    # Passes
    set swaps [dict create]
    set start [clock seconds]
    foreach suffix $vt_passes {
      set tried 0
      set taken {}
      foreach candidate $candidates {
        lassign $candidate inst leakage pins loads
        set current [get_property $inst ref_name]
        set target [flavour_master $current $suffix]
        if {$target eq $current || [get_lib_cells -quiet */$target] eq ""} {
          continue
        }
        incr tried
        replace_cell $inst $target
        if {[worst_slack $pins max] < $margin || [worst_slew $loads] > $vt_max_slew_ps} {
          replace_cell $inst $current
          continue
        }
        lappend taken $candidate
        set name [get_full_name $inst]
        set original [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $current}]
        dict set swaps $name [list $original $target]
      }
      puts [format "Pass to %s: %d tried, %d taken, %.1f min" $suffix $tried [llength $taken] \
        [expr {([clock seconds] - $start) / 60.0}]]
      set candidates $taken
    }
    puts [format "Setup WNS at SS in %s after the swaps: %.3f ps" $mode [expr {1e12 * [sta::worst_slack_cmd max]}]]
    write_swaps $swaps
  }

  check {
    # Endpoints under the margin in one mode and corner, each of which must be no worse than
    # before the swaps. Where one is worse, the swapped cells on its worst path, or on that path's
    # nets as loads, go back to SLVT, which restores the path.
    set mode $::env(VT_MODE)
    set corner $::env(VT_CORNER)
    set output $::env(VT_OUTPUT)
    load_session $corner $::env(VT_DB) $mode
    set swaps [dict create]
    if {[info exists ::env(VT_SWAPS)]} {
      set swaps [read_swaps]
    }
    set before [dict create]
    if {[info exists ::env(VT_BEFORE)]} {
      set channel [open $::env(VT_BEFORE)]
      foreach line [split [read -nonewline $channel] \n] {
        lassign $line side endpoint slack
        set key [list $side $endpoint]
        if {![dict exists $before $key] || $slack < [dict get $before $key]} {
          dict set before $key $slack
        }
      }
      close $channel
    }
    set reverted [dict create]
    proc revert {name} {
      global swaps reverted
      replace_cell [get_cells $name] [lindex [dict get $swaps $name] 0]
      dict set reverted $name 1
    }

    dict for {name masters} $swaps {
      if {[get_property [get_cells $name] ref_name] ne [lindex $masters 1]} {
        error "$name is no [lindex $masters 1] in $::env(VT_DB)"
      }
      if {[is_kept [get_cells $name]]} {
        revert $name
      }
    }
    set clock_reverts [dict size $reverted]

    # Swapped cells on the nets of the pins given, to be undone
    proc undo_near {pins} {
      global swaps reverted undo
      set names {}
      foreach pin $pins {
        if {![get_property $pin is_port]} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          foreach load [get_pins -quiet -of_objects $net] {
            lappend names [get_full_name [get_cells -of_objects $load]]
          }
        }
      }
      set hit 0
      foreach name [lsort -unique $names] {
        if {[dict exists $swaps $name] && ![dict exists $reverted $name]} {
          dict set undo $name 1
          set hit 1
        }
      }
      return $hit
    }

    # Swaps are undone after each search, since a change of cell frees the paths found
    set reference_moves 0
    for {set round 0} {$round < 20} {incr round} {
      set undo [dict create]
      set under {}
      foreach side {max min} {
        set margin [dict get [expr {$side eq "max" ? $vt_setup_margin_ps : $vt_hold_margin_ps}] $mode]
        set paths [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
          -endpoint_path_count 1]
        foreach path_end $paths {
          set endpoint [get_full_name [get_property $path_end endpoint]]
          set slack [get_property $path_end slack]
          lappend under [list $side $endpoint $slack]
          set key [list $side $endpoint]
          if {![info exists ::env(VT_BEFORE)]
              || ([dict exists $before $key] && $slack >= [dict get $before $key] - $vt_drift_ps)} {
            continue
          }
          set path_pins {}
          foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {$pin ne "NULL"} {
              lappend path_pins $pin
            }
          }
          set hit [undo_near $path_pins]

          # A port's budget counts from a register clock pin near the mean arrival, which the
          # SDC picks when it is read. With no swap on the path, a port's slack moves only with
          # that pick: on one build hresp's reference went from one register to another 0.087 ps
          # later in shift at FF.
          if {!$hit && [get_property [get_property $path_end endpoint] is_port]} {
            incr reference_moves
            continue
          }
          # A slew merged in from a side input also moves the path, so the cells on the side
          # inputs' nets come next
          if {!$hit} {
            set side_pins {}
            foreach pin $path_pins {
              if {![get_property $pin is_port]} {
                lappend side_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
              }
            }
            set hit [undo_near $side_pins]
          }
          # Further back, a swap changes the slew that reaches a side input through up to three
          # cells: on one build hresp lost 0.087 ps of hold in shift at FF that way
          set frontier [expr {$hit ? {} : $side_pins}]
          for {set depth 0} {$depth < 3 && !$hit} {incr depth} {
            set next {}
            foreach pin $frontier {
              set net [get_nets -quiet -of_objects $pin]
              if {$net eq ""} {
                continue
              }
              foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend next {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
              }
            }
            set hit [undo_near $next]
            set frontier $next
          }
          if {!$hit} {
            error [format "%s %s: %s slack %.3f ps, worse than before, with no swapped cell within three cells of its path" \
              $mode $corner $endpoint $slack]
          }
        }
      }
      set found [expr {[dict size $undo] > 0}]
      if {!$found} {
        break
      }
      foreach name [dict keys $undo] {
        revert $name
      }
    }
    if {$found} {
      error "swaps still undone after $round rounds in $mode at $corner"
    }

    set channel [open $output.under w]
    puts -nonewline $channel [join $under \n]
    close $channel
    set channel [open $output.reverted w]
    puts -nonewline $channel [join [dict keys $reverted] \n]
    close $channel
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set counts [lmap side {max min} { llength [lsearch -all -index 0 $under $side] }]
    set channel [open $output.slacks w]
    puts $channel [list $mode $corner $setup $hold {*}$counts [dict size $reverted] $clock_reverts]
    close $channel
    puts [format "%s %s: setup WNS %.3f ps, hold WNS %.3f ps, %d and %d endpoints under the margin, %d swaps\
      undone (%d on a clock network), %d ports moved only with their reference" $mode $corner $setup $hold \
      {*}$counts [dict size $reverted] $clock_reverts $reference_moves]
  }

  footprints {
    read_db $::env(VT_DB)
    check_footprints
  }

  stage {
    set_thread_count 1
    set stage_start [clock seconds]
    foreach file [concat [stdcell_liberty SS] [macro_liberty]] {
      read_liberty $file
    }
    read_db $build_dir/5_eco.odb
    check_footprints
    set leakage_before [cell_leakage]
    file copy -force $build_dir/5_eco.spef $build_dir/5_vt.spef
    file delete -force $swap_file

    # Swaps, and the timing before them in every mode and corner
    set sessions_dir [file join $build_dir vt_sessions]
    file delete -force $sessions_dir
    file mkdir $sessions_dir
    set jobs [list [list $logs_dir/5_vt_swap.log [list VT_ROLE=swap VT_MODE=$vt_swap_mode]]]
    foreach mode $vt_check_modes {
      foreach corner $vt_check_corners {
        lappend jobs [list $logs_dir/5_vt_before_${mode}_$corner.log [list VT_ROLE=check VT_MODE=$mode \
          VT_CORNER=$corner VT_DB=$build_dir/5_eco.odb VT_OUTPUT=$sessions_dir/before_${mode}_$corner]]
      }
    }
    run_sessions $jobs
    set swaps [read_swaps]
    dict for {name masters} $swaps {
      replace_cell [get_cells $name] [lindex $masters 1]
    }

    # Rounds of checks in every mode and corner, each in a fresh session on the database written
    # last, until a round undoes no swap
    set settled 0
    for {set round 0} {$round < $vt_check_rounds} {incr round} {
      global_connect
      write_db $build_dir/5_vt.odb
      set jobs {}
      foreach mode $vt_check_modes {
        foreach corner $vt_check_corners {
          lappend jobs [list $logs_dir/5_vt_check_${round}_${mode}_$corner.log [list VT_ROLE=check \
            VT_MODE=$mode VT_CORNER=$corner VT_DB=$build_dir/5_vt.odb VT_SWAPS=1 \
            VT_BEFORE=$sessions_dir/before_${mode}_$corner.under VT_OUTPUT=$sessions_dir/check_${round}_${mode}_$corner]]
        }
      }
      run_sessions $jobs
      set reverted {}
      foreach mode $vt_check_modes {
        foreach corner $vt_check_corners {
          set channel [open $sessions_dir/check_${round}_${mode}_$corner.reverted]
          lappend reverted {*}[split [read -nonewline $channel] \n]
          close $channel
        }
      }
      set reverted [lsort -unique $reverted]
      puts "Round $round: [llength $reverted] swaps undone"
      if {[llength $reverted] == 0} {
        set settled 1
        break
      }
      foreach name $reverted {
        replace_cell [get_cells $name] [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
      }
      write_swaps $swaps
    }
    if {!$settled} {
      error "swaps still undone after $vt_check_rounds rounds of checks"
    }
    set leakage_after [cell_leakage]

    # Report: slacks before and after, which must keep the margin or what the ECO stage left
    set channel [open $reports_dir/vt_recover.txt w]
    puts $channel [format "%-8s %-6s %12s %12s %12s %12s" mode corner "setup before" "setup after" \
      "hold before" "hold after"]
    set worse {}
    foreach mode $vt_check_modes {
      foreach corner $vt_check_corners {
        set slacks {}
        foreach stage [list before check_$round] {
          set file [open $sessions_dir/${stage}_${mode}_$corner.slacks]
          lappend slacks [read -nonewline $file]
          close $file
        }
        lassign [lindex $slacks 0] - - setup_before hold_before
        lassign [lindex $slacks 1] - - setup_after hold_after
        puts $channel [format "%-8s %-6s %12.3f %12.3f %12.3f %12.3f" $mode $corner $setup_before $setup_after \
          $hold_before $hold_after]
        # Each endpoint under its margin was held to its slack before the swaps in the check
        # sessions, ports whose budget reference moved aside, so the worst slacks need only stay met
        if {$setup_after < 0 || $hold_after < 0} {
          lappend worse "$mode $corner"
        }
      }
    }
    puts $channel ""
    set kinds [dict create]
    dict for {name masters} $swaps {
      lassign $masters original final
      dict incr kinds [format "%-14s %s to %s" [regsub {_ASAP7_75t_.*} $original ""] \
        [regsub {.*_ASAP7_75t_} $original ""] [regsub {.*_ASAP7_75t_} $final ""]]
    }
    puts $channel "Swapped cells: [dict size $swaps]"
    foreach kind [lsort [dict keys $kinds]] {
      puts $channel [format "  %-26s %6d" $kind [dict get $kinds $kind]]
    }
    puts $channel ""
    puts $channel [format "Standard-cell leakage at SS: %.4f mW before, %.4f mW after (%.1f%% less)" \
      [expr {1e3 * $leakage_before}] [expr {1e3 * $leakage_after}] \
      [expr {100.0 * (1 - $leakage_after / $leakage_before)}]]
    puts $channel [format "Run time %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
    close $channel
    exec cat $reports_dir/vt_recover.txt >@ stdout
    report_cells $reports_dir/vt_cells.txt
    exec cat $reports_dir/vt_cells.txt >@ stdout
    if {[llength $worse] > 0} {
      error "slack below zero after the swaps in [join $worse {, }]"
    }
  }

  default {
    error "VT_ROLE $role is none of stage, swap, check and footprints"
  }
}
