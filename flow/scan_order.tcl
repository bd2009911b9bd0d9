# Scan chain re-order on the built clock tree, the last session of the clock tree stage

source [file dirname [info script]]/setup.tcl
set ::scan_stitch_procs_only 1
source $flow_dir/scan_stitch.tcl

load_design 4_cts.odb
set ::clock_tree_built 1
load_sdc $func_sdc
set_propagated_clock [all_clocks]
set_flow_layers
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

# Clock cells from a flop up to its domain root, leaf driver first
proc scan_clock_path {inst domain} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  set root [dict get $::scan_domain_roots $domain]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend path $cell
    if {[string match $root [scan_plain_name $cell]]} {
      return $path
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 921 "scan order: the clock of [scan_plain_name $inst] reaches no $domain root through buffers and gates"
}

# Early and late rising arrivals of a clock at a pin, in ps, by corner
proc scan_clock_arrivals {pin clock} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name] && $name eq $clock} {
        dict set times $corner $side [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  foreach corner {slow fast} {
    foreach side {min max} {
      if {![dict exists $times $corner $side]} {
        utl::error FLW 922 "scan order: no $side arrival of $clock at [get_full_name $pin] at the $corner corner"
      }
    }
  }
  return $times
}

# Late capture minus early launch, less the pessimism of the shared clock path, at one corner.
# This is what eats into the hold slack of a scan step.
proc scan_step_skew {launch capture corner} {
  global scan_paths scan_times
  set common ""
  foreach cell [lreverse [dict get $scan_paths $launch]] other [lreverse [dict get $scan_paths $capture]] {
    if {$cell ne $other} {
      break
    }
    set common $cell
  }
  set credit [expr {[dict get $scan_times $common $corner max] - [dict get $scan_times $common $corner min]}]
  return [expr {[dict get $scan_times $capture $corner max] - [dict get $scan_times $launch $corner min] - $credit}]
}

proc scan_chain_summary {chains} {
  set wire_length 0.0
  set steps [dict create]
  foreach corner {fast slow} {
    foreach limit {5 10} {
      dict set steps $corner $limit 0
    }
  }
  dict for {port entry} $chains {
    set chain [lindex $entry 1]
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
      set wire_length [expr {$wire_length + [scan_distance [scan_centre $launch] [scan_centre $capture]]}]
      foreach corner {fast slow} {
        set skew [scan_step_skew $launch $capture $corner]
        foreach limit {5 10} {
          if {$skew > $limit} {
            dict set steps $corner $limit [expr {[dict get $steps $corner $limit] + 1}]
          }
        }
      }
    }
  }
  return [format "%.0f um of chain wiring by Manhattan distance; steps with over 5 and 10 ps of skew after CRPR: %d and %d at fast, %d and %d at slow" \
    $wire_length [dict get $steps fast 5] [dict get $steps fast 10] [dict get $steps slow 5] [dict get $steps slow 10]]
}

# Scan flops and scan_out ports that a chain net reaches through buffers
proc scan_chain_targets {net} {
  set targets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend targets $bterm
      }
    }
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend targets $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $targets
}

# Chains of the database, traced from each scan_in port, with the net on each head's SI
proc scan_trace_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  dict for {domain ports} $::scan_domain_ports {
    foreach port $ports {
      set net [[$block findBTerm scan_in\[$port\]] getNet]
      set chain {}
      set input NULL
      while {1} {
        set targets [scan_chain_targets $net]
        if {[llength $targets] != 1} {
          utl::error FLW 925 "scan order: a net of chain $port reaches [llength $targets] scan inputs or outputs, not one"
        }
        set target [lindex $targets 0]
        if {[string match *dbBTerm* $target]} {
          break
        }
        if {$input eq "NULL"} {
          set input [$target getNet]
        }
        lappend chain [$target getInst]
        set net [[[$target getInst] findITerm QN] getNet]
      }
      dict set chains $port [list $domain $chain $input]
    }
  }
  return $chains
}

# The pin that takes a chain's last flop to scan_out: the port itself or the first repeater on the way
proc scan_chain_output {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$port\]]
  set net [$bterm getNet]
  set sink $bterm
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $sink
    }
    if {![scan_is_buffer $driver]} {
      break
    }
    # A buffer that also drives logic stays on its net, and the sink is moved off it instead
    set buffered [[$inst findITerm A] getNet]
    if {[$buffered getBTermCount] + [llength [scan_loads $buffered]] > 1} {
      return [$inst findITerm A]
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  utl::error FLW 923 "scan order: scan_out\[$port\] is reached from no scan flop through buffers"
}

# Driver of every logic input, traced back through buffers, keyed by the input. Scan inputs, clock
# pins and the buffers' own inputs are left out, so a stitch that keeps the function keeps this map.
proc scan_logic_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI CLK clk}} {
        continue
      }
      set net [$iterm getNet]
      set source none
      for {set depth 0} {$depth < $::scan_order_trace_depth && $net ne "NULL"} {incr depth} {
        if {[$net getBTermCount] > 0 && [scan_driver $net] eq ""} {
          set source [[lindex [$net getBTerms] 0] getName]
          break
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
          break
        }
        if {![scan_is_buffer $driver] && ![string match HB* [[[$driver getInst] getMaster] getName]]} {
          set source "[scan_plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$depth == $::scan_order_trace_depth} {
        utl::error FLW 930 "scan order: the driver of [scan_plain_name $inst]/[[$iterm getMTerm] getName] lies more than $depth buffers up"
      }
      dict set drivers "[scan_plain_name $inst]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $drivers
}

# Flops of a node of the tree in order: its own flops, then its children, each taken from the
# earliest still open within a window of arrivals and, inside the window, the nearest first
proc scan_tree_order {node} {
  global scan_children scan_leaf_flops scan_node_info scan_position
  global scan_order_branch_window_ps scan_order_leaf_window_ps
  set order {}
  foreach kind {flops children} {
    if {$kind eq "flops"} {
      set items [expr {[dict exists $scan_leaf_flops $node] ? [dict get $scan_leaf_flops $node] : {}}]
      set window $scan_order_leaf_window_ps
    } else {
      set items [expr {[dict exists $scan_children $node] ? [dict get $scan_children $node] : {}}]
      set window $scan_order_branch_window_ps
    }
    while {[llength $items]} {
      set earliest Inf
      foreach item $items {
        set earliest [expr {min($earliest, [dict get $scan_node_info $item earliest])}]
      }
      set best ""
      set best_distance Inf
      foreach item $items {
        if {[dict get $scan_node_info $item earliest] <= $earliest + $window} {
          set distance [scan_distance $scan_position [dict get $scan_node_info $item centre]]
          if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
          }
        }
      }
      set items [lsearch -all -inline -not -exact $items $best]
      if {$kind eq "flops"} {
        lappend order $best
        set scan_position [dict get $scan_node_info $best centre]
      } else {
        lappend order {*}[scan_tree_order $best]
      }
    }
  }
  return $order
}

# Earliest flop arrival, centre and flop count below every tree node
proc scan_tree_info {node} {
  global scan_children scan_leaf_flops scan_node_info
  set earliest Inf
  set x 0.0
  set y 0.0
  set count 0
  set members [expr {[dict exists $scan_leaf_flops $node] ? [dict get $scan_leaf_flops $node] : {}}]
  if {[dict exists $scan_children $node]} {
    foreach child [dict get $scan_children $node] {
      scan_tree_info $child
      lappend members $child
    }
  }
  foreach item $members {
    set info [dict get $scan_node_info $item]
    set earliest [expr {min($earliest, [dict get $info earliest])}]
    lassign [dict get $info centre] item_x item_y
    set weight [dict get $info count]
    set x [expr {$x + $weight * $item_x}]
    set y [expr {$y + $weight * $item_y}]
    incr count $weight
  }
  dict set scan_node_info $node [dict create earliest $earliest centre [list [expr {$x / $count}] [expr {$y / $count}]] count $count]
}

proc scan_order {} {
  global scan_paths scan_times scan_children scan_leaf_flops scan_node_info scan_position
  global scan_order_head_setup_slack_ps
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Clock paths and arrivals of every scan flop and tree cell
  set scan_paths [dict create]
  set scan_times [dict create]
  set domain_flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set domain [scan_clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
      utl::error FLW 924 "scan order: [scan_plain_name $inst] traces to no domain root"
    }
    dict lappend domain_flops $domain $inst
    set path [scan_clock_path $inst $domain]
    dict set scan_paths $inst $path
    dict set scan_times $inst [scan_clock_arrivals [get_pins [$inst getName]/CLK] $domain]
    foreach cell $path {
      if {![dict exists $scan_times $cell]} {
        set output ""
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
          }
        }
        dict set scan_times $cell [scan_clock_arrivals \
          [get_pins [$cell getName]/[[$output getMTerm] getName]] $domain]
      }
    }
  }

  set before [scan_trace_chains]
  set logic_before [scan_logic_drivers]
  set traced 0
  dict for {port entry} $before {
    incr traced [llength [lindex $entry 1]]
  }
  set flop_count [llength [concat {*}[dict values $domain_flops]]]
  if {$traced != $flop_count} {
    utl::error FLW 931 "scan order: $traced of $flop_count scan flops traced from the scan_in ports"
  }
  utl::report "scan order: before, [scan_chain_summary $before]"

  set chains [dict create]
  dict for {domain ports} $::scan_domain_ports {
    set members [dict get $domain_flops $domain]
    set count [llength $members]
    set chain_count [llength $ports]
    if {$count > $chain_count * $::scan_chain_limit * 1.05} {
      utl::error FLW 926 "scan order: $domain has $count flops, more than $chain_count chains of about $::scan_chain_limit can hold"
    }
    set root [lindex [dict get $scan_paths [lindex $members 0]] end]

    # Tree below the root, with each flop at the fast corner's mid arrival
    set scan_children [dict create]
    set scan_leaf_flops [dict create]
    set scan_node_info [dict create]
    set arrival_sum 0.0
    foreach inst $members {
      set path [dict get $scan_paths $inst]
      dict lappend scan_leaf_flops [lindex $path 0] $inst
      foreach child [lrange $path 0 end-1] parent [lrange $path 1 end] {
        if {![dict exists $scan_children $parent] || $child ni [dict get $scan_children $parent]} {
          dict lappend scan_children $parent $child
        }
      }
      set times [dict get $scan_times $inst]
      set arrival [expr {([dict get $times fast min] + [dict get $times fast max]) / 2}]
      set arrival_sum [expr {$arrival_sum + $arrival}]
      dict set scan_node_info $inst [dict create earliest $arrival centre [scan_centre $inst] count 1]
    }
    scan_tree_info $root
    set mean [expr {$arrival_sum / $count}]

    set scan_position [dict get $scan_node_info $root centre]
    set order [scan_tree_order $root]

    # Heads keep the placement-time rule: a flop that no RTL clock gate stands in front of,
    # and here also one clocked no later than the mean arrival that the port's input delay
    # counts from. Each is the free one nearest to the start of its chain. A head can sit far
    # from its chain, and that wire loads its QN net, so flops on setup-critical paths are
    # left out.
    set candidates {}
    set late_candidates {}
    foreach inst $order {
      set gated 0
      foreach cell [lrange [dict get $scan_paths $inst] 0 end-1] {
        if {[string match ICG* [[$cell getMaster] getName]]} {
          set gated 1
        }
      }
      set arrival [dict get $scan_node_info $inst earliest]
      if {$gated || [get_property [get_pins [$inst getName]/QN] slack_max] < $scan_order_head_setup_slack_ps} {
        continue
      } elseif {$arrival <= $mean} {
        lappend candidates $inst
      } else {
        lappend late_candidates [list $inst $arrival]
      }
    }
    # Too few early ones: the earliest of the rest
    foreach entry [lsort -real -index 1 $late_candidates] {
      if {[llength $candidates] >= $chain_count} {
        break
      }
      lappend candidates [lindex $entry 0]
    }
    set heads {}
    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set length [expr {$count / $chain_count + ($index < $count % $chain_count)}]
      set first_xy [scan_centre [lindex $order $start]]
      incr start $length
      set head ""
      set best Inf
      foreach inst $candidates {
        set distance [scan_distance $first_xy [scan_centre $inst]]
        if {$distance < $best && $inst ni $heads} {
          set head $inst
          set best $distance
        }
      }
      lappend heads $head
    }
    set order [lmap inst $order { expr {$inst in $heads ? [continue] : $inst} }]

    set rest [expr {$count - [llength [lsearch -all -inline -not -exact $heads ""]]}]
    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set port [lindex $ports $index]
      set head [lindex $heads $index]
      set length [expr {$rest / $chain_count + ($index < $rest % $chain_count)}]
      set chain [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length
      if {$head ne ""} {
        set chain [linsert $chain 0 $head]
      }

      # A synchronizer's first stage must not drive scan_out, so the last other flop moves to the end
      set last [expr {[llength $chain] - 1}]
      while {$last >= 0 && [string match $::scan_sync_first_stage [scan_plain_name [lindex $chain $last]]]} {
        incr last -1
      }
      if {$last < 0} {
        utl::error FLW 927 "scan order: chain $port holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      dict set chains $port [list $domain $chain]
    }
  }

  # Stitch again between the same port nets
  set outputs [dict create]
  dict for {port entry} $before {
    dict set outputs $port [scan_chain_output $port]
  }
  set freed {}
  foreach inst [concat {*}[dict values $domain_flops]] {
    set si [$inst findITerm SI]
    lappend freed [$si getNet]
    $si disconnect
  }
  dict for {port entry} $chains {
    lassign $entry domain chain
    set previous_net [lindex [dict get $before $port] 2]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }
    set output [dict get $outputs $port]
    $output disconnect
    $output connect $previous_net
  }

  # Buffers that drove only SI pins
  set removed 0
  while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[$net getBTermCount] > 0 || [llength [scan_loads $net]] > 0} {
      continue
    }
    set driver [scan_driver $net]
    if {[scan_is_buffer $driver]} {
      set buffer [$driver getInst]
      lappend freed [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # The stitch must leave every logic input on the driver it had
  set logic_after [scan_logic_drivers]
  set changed {}
  dict for {pin source} $logic_before {
    if {![dict exists $logic_after $pin] || [dict get $logic_after $pin] ne $source} {
      lappend changed $pin
    }
  }
  if {[llength $changed] > 0} {
    utl::error FLW 929 "scan order: [llength $changed] logic inputs changed driver, such as [lrange $changed 0 4]"
  }
  utl::report "scan order: [dict size $logic_before] logic inputs keep their drivers"

  set after [scan_trace_chains]
  dict for {port entry} $chains {
    if {[lindex [dict get $after $port] 1] ne [lindex $entry 1]} {
      utl::error FLW 928 "scan order: chain $port traced after the stitch differs from its plan"
    }
  }
  utl::report "scan order: after, [scan_chain_summary $chains]"
  utl::report "scan order: $removed buffers that drove only SI pins removed"

  set list_file [scan_write_chain_list $chains]
  dict for {port entry} [lsort -stride 2 -integer $chains] {
    lassign $entry domain chain
    set head [lindex $chain 0]
    set gated [lsearch -glob [lmap cell [lrange [dict get $scan_paths $head] 0 end-1] { [$cell getMaster] getName }] ICG*]
    set times [dict get $scan_times $head]
    utl::report [format "scan order: chain %2d %-8s %4d flops, head %s at %.1f ps at fast%s" $port $domain \
      [llength $chain] [scan_plain_name $head] [expr {([dict get $times fast min] + [dict get $times fast max]) / 2}] \
      [expr {$gated >= 0 ? " (behind a clock gate)" : ""}]]
  }
  utl::report "scan order: list in $list_file"
}

scan_order

write_stage 4_cts
