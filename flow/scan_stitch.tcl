# Scan chain stitching by location, sourced by the flow right after global placement
# The work runs inside procs, so that none of its variables lands in the flow's global scope.

# Each domain is named by the cell at the root of its tree, and owns fixed scan ports
set ::scan_domain_roots {
  clk_core u_occ_core[./]u_output_gate
  clk_smp  u_occ_smp[./]u_output_gate
  hclk     u_hclk_mux[./]u_mux
}
set ::scan_domain_ports {
  hclk     {0}
  clk_smp  {1 2}
  clk_core {3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}
}
set ::scan_chain_limit 600
set ::scan_head_window 48
set ::scan_sync_first_stage {*[./]stage1*}

proc scan_plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc scan_is_buffer {iterm} {
  return [expr {$iterm ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc scan_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_port_centre {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {}
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A flop whose clock net comes straight from its domain's root
proc scan_on_root {inst domain} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
  return [expr {$driver ne "" && [string match [dict get $::scan_domain_roots $domain] [scan_plain_name [$driver getInst]]]}]
}

# Walk a clock net up through buffers and clock gates to its domain root
proc scan_clock_domain {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain pattern} $::scan_domain_roots {
      if {[string match $pattern [scan_plain_name $inst]]} {
        return $domain
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A port buffer at the port's pin, pulled inside the core for the detailed placer
proc scan_port_buffer {name bterm input_net output_net master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A tie-low left without loads goes, together with its net
proc scan_drop_idle_tie {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0 || [llength [scan_loads $net]] > 0} {
    return
  }
  set driver [scan_driver $net]
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Scan flops of each domain, in a serpentine over horizontal bands, cut into chains of equal length
proc scan_plan_chains {} {
  set block [ord::get_db_block]
  set flops [dict create]
  set orphans {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [scan_clock_domain $clock_net]}]
    if {$domain eq ""} {
      lappend orphans [scan_plain_name $inst]
    } else {
      dict lappend flops $domain [list $inst {*}[scan_centre $inst]]
    }
  }
  if {[llength $orphans]} {
    utl::error FLW 911 "scan stitch: [llength $orphans] scan flops trace to no domain root: [lrange $orphans 0 9]"
  }

  set chains [dict create]
  dict for {domain ports} $::scan_domain_ports {
    if {![dict exists $flops $domain]} {
      utl::error FLW 912 "scan stitch: no scan flops in $domain"
    }
    set members [dict get $flops $domain]
    set count [llength $members]
    set chain_count [llength $ports]
    if {$count > $chain_count * $::scan_chain_limit * 1.05} {
      utl::error FLW 913 "scan stitch: $domain has $count flops, more than $chain_count chains of about $::scan_chain_limit can hold"
    }

    set ys [lmap member $members { lindex $member 2 }]
    set y_min [tcl::mathfunc::min {*}$ys]
    set band_count [expr {max(1, round(sqrt($count / 2.0)))}]
    set band_height [expr {max(([tcl::mathfunc::max {*}$ys] - $y_min) / $band_count, 0.27)}]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set band [expr {min(int(($y - $y_min) / $band_height), $band_count - 1)}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set port [lindex $ports $index]
      set length [expr {$count / $chain_count + ($index < $count % $chain_count)}]
      set chain [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # The end nearer the scan_in pin comes first
      set pin_xy [scan_port_centre [$block findBTerm scan_in\[$port\]]]
      if {[llength $pin_xy] && [scan_distance $pin_xy [scan_centre [lindex $chain end]]] \
          < [scan_distance $pin_xy [scan_centre [lindex $chain 0]]]} {
        set chain [lreverse $chain]
      }

      # The head is the first flop among the chain's first few that the domain's root clocks
      # directly. A flop behind an RTL clock gate sits on a branch that can reach it well after
      # the mean arrival that the port's input delay counts from, and the port path holds only
      # the port buffer.
      set window [expr {min($::scan_head_window, $length)}]
      for {set position 0} {$position < $window} {incr position} {
        if {[scan_on_root [lindex $chain $position] $domain]} {
          break
        }
      }
      if {$position > 0 && $position < $window} {
        set chain [concat [lrange $chain $position $position] [lreplace $chain $position $position]]
      }

      # A synchronizer's first stage must not drive scan_out, so the last other flop moves to the end
      set last [expr {$length - 1}]
      while {$last >= 0 && [string match $::scan_sync_first_stage [scan_plain_name [lindex $chain $last]]]} {
        incr last -1
      }
      if {$last < 0} {
        utl::error FLW 914 "scan stitch: chain $port holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      dict set chains $port [list $domain $chain]
    }
  }
  return $chains
}

proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains [scan_plan_chains]

  set first [lindex [dict get $chains 3] 1 0]
  set flavour [lindex [split [[$first getMaster] getName] _] end]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

  # Port ends: a port buffer that the flow already put there is kept, else one is added
  set chain_inputs [dict create]
  set chain_outputs [dict create]
  set tie_nets {}
  dict for {port entry} $chains {
    set bterm [$block findBTerm scan_in\[$port\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 915 "scan stitch: no net on port scan_in\[$port\]"
    }
    set net [$bterm getNet]
    set loads [scan_loads $net]
    set buffered NULL
    if {[llength $loads] == 1 && [scan_is_buffer [lindex $loads 0]]} {
      set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {$buffered eq "NULL"} {
      if {[llength $loads] > 0} {
        utl::error FLW 916 "scan stitch: scan_in\[$port\] already has [llength $loads] loads"
      }
      set buffered [odb::dbNet_create $block scan_in_buffered_$port]
      scan_port_buffer scan_in_buffer_$port $bterm $net $buffered $buffer_master
    }
    dict set chain_inputs $port $buffered

    # The RTL ties scan_out low, often all ports on one tie cell
    set bterm [$block findBTerm scan_out\[$port\]]
    if {$bterm eq "NULL"} {
      utl::error FLW 917 "scan stitch: no port scan_out\[$port\]"
    }
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
    if {[scan_is_buffer $driver] && [$net getBTermCount] == 1 && [llength [scan_loads $net]] == 0} {
      set input [[$driver getInst] findITerm A]
      lappend tie_nets [$input getNet]
      $input disconnect
      dict set chain_outputs $port $input
    } else {
      if {$net ne "NULL"} {
        lappend tie_nets $net
        $bterm disconnect
      }
      dict set chain_outputs $port $bterm
    }
  }

  # A tie net that lost its ports but still feeds other pins keeps them under a new name
  set renamed 0
  foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    if {[llength [scan_loads $net]] == 0} {
      scan_drop_idle_tie $net
    } elseif {[string match scan_out* [$net getName]]} {
      $net rename scan_out_tie_low_$renamed
      incr renamed
    }
  }

  # Stitch
  set wire_length 0.0
  dict for {port entry} $chains {
    lassign $entry domain chain
    set previous_net [dict get $chain_inputs $port]
    set previous_xy {}
    foreach inst $chain {
      set si [$inst findITerm SI]
      set tie_net [$si getNet]
      $si disconnect
      $si connect $previous_net
      scan_drop_idle_tie $tie_net
      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block scan_chain_${port}_[scan_plain_name $inst]]
        $qn connect $previous_net
      }
      set xy [scan_centre $inst]
      if {[llength $previous_xy]} {
        set wire_length [expr {$wire_length + [scan_distance $xy $previous_xy]}]
      }
      set previous_xy $xy
    }

    set output [dict get $chain_outputs $port]
    if {[string match *dbBTerm* $output]} {
      set out_net [odb::dbNet_create $block scan_out_buffered_$port]
      $output connect $out_net
      scan_port_buffer scan_out_buffer_$port $output $previous_net $out_net $buffer_master
    } else {
      $output connect $previous_net
    }
  }

  # No SI may still hang on a tie cell
  set tied 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set driver [scan_driver [[$inst findITerm SI] getNet]]
      if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  if {$tied} {
    utl::error FLW 918 "scan stitch: $tied scan flops have SI tied or undriven after stitching"
  }

  set list_file [scan_write_chain_list $chains]
  dict for {port entry} [lsort -stride 2 -integer $chains] {
    lassign $entry domain chain
    set length [llength $chain]
    set head [lindex $chain 0]
    utl::report [format "scan stitch: chain %2d %-8s %4d flops, head %s%s" $port $domain $length \
      [scan_plain_name $head] [expr {[scan_on_root $head $domain] ? "" : " (behind a clock gate)"}]]
  }
  utl::report [format "scan stitch: %d chains, %.0f um of chain wiring by Manhattan distance, list in %s" \
    [dict size $chains] $wire_length $list_file]
}

# Chain list for the shift simulation. Each SDFH inverts, so parity is the length modulo 2.
proc scan_write_chain_list {chains} {
  set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lbt_engine"}]
  set file $build_dir/scan_chains.txt
  set out [open $file w]
  puts $out "# chain domain length parity, then the flops from scan_in to scan_out"
  puts $out "# parity 1: scan_out gives the complement of the bit shifted into scan_in length cycles earlier"
  dict for {port entry} [lsort -stride 2 -integer $chains] {
    lassign $entry domain chain
    set length [llength $chain]
    puts $out "chain $port $domain $length [expr {$length % 2}]"
    foreach inst $chain {
      puts $out "  [scan_plain_name $inst]"
    }
  }
  close $out
  return $file
}

# The re-order after the clock tree sources this file for its procs alone
if {![info exists ::scan_stitch_procs_only]} {
  scan_stitch
}
