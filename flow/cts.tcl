# Trial clock tree on the first placement

source [file dirname [info script]]/setup.tcl

load_design 3_place.odb
set ::clock_tree_built 0
load_sdc $func_sdc
set_flow_layers
set_dont_use $dont_use_cells

# Clock wires on M5 and M6, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layers $clock_layers

set block [ord::get_db_block]

proc is_clock_cell {master} {
  set name [$master getName]
  return [regexp {^(ICG|BUF|INV|CKINV|HB)} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register and macro clock pins below a net, through gates, buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_cell [$inst getMaster]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Each controller at the centre of its sinks, fed by a buffered trunk from its port: one buffer by
# the pin and the rest evenly spaced on the way. The trunk nets have one sink each, which the tree
# builder leaves alone.
proc place_controller {port_name output_gate} {
  global trunk_buffer trunk_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set gate [$block findInst $output_gate]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate $output_gate"
  }
  set root_net [output_net $gate]
  set sinks [clock_sinks $root_net]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $sinks])}]
  set centre_y [expr {round($sum_y / [llength $sinks])}]
  puts [format "Root %s: %d sinks, centre (%.1f, %.1f) um" [$root_net getName] [llength $sinks] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

  set controller [lindex [split $output_gate /] 0]
  foreach inst [$block getInsts] {
    if {[string match $controller/* [$inst getName]]} {
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  set port [$block findBTerm $port_name]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set start_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set start_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
  set trunk_count [expr {1 + int(floor($length / ($trunk_spacing * $dbu)))}]
  set loads [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"]
  for {set index 0} {$index < $trunk_count} {incr index} {
    set fraction [expr {double($index) / $trunk_count}]
    set x [expr {round($start_x + $fraction * ($centre_x - $start_x)) / double($dbu)}]
    set y [expr {round($start_y + $fraction * ($centre_y - $start_y)) / double($dbu)}]
    set name ${port_name}_trunk_$index
    insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $name
  }
  puts [format "Trunk from %s over %.1f um: %d buffers" $port_name [expr {$length / double($dbu)}] $trunk_count]
  detailed_placement
}

foreach {port_name output_gate} $clock_controllers {
  place_controller $port_name $output_gate
}

# The RTL's clock gates are a level of the tree, so they take the tree's flavour
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+(DC)?)_ASAP7_75t_(L|R)$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$cts_flavour]
    incr swapped
  }
}
puts "Clock gates moved to the tree's flavour: $swapped"

# Macro clock pins leave the tree builder's view, which would give them a tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq $macro_clock_pin && $net ne "NULL"} {
      set driver [$net getFirstOutput]
      lappend macro_clocks [list $inst $macro_clock_pin [$driver getInst] [[$driver getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins held out of the tree: [llength $macro_clocks]"

# The tree is built for the functional clocks. With test_mode free, tclk reaches every
# register through the controllers, and the builder would balance all domains to one latency.
set_case_analysis 0 [get_ports $test_mode_port]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -delay_buffer_derate $cts_delay_buffer_derate -repair_clock_nets
unset_case_analysis [get_ports $test_mode_port]

# The builder pads branches with delay buffers to match its own latency estimates. Measured on this
# block they made every sink of clk_core later without narrowing its spread, so they are taken out
# again. Those in front of the controllers' own registers stay.
foreach clock $cts_unpadded_clocks {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match delaybuf_*_$clock [lindex [split $name /] end]] && ![string match u_occ_* $name]} {
      lappend names $name
    }
  }
  set cells [lmap name $names { get_cells $name }]
  set cells [concat {*}$cells]
  if {[llength $cells] != [llength $names]} {
    error "delay buffers of $clock: [llength $cells] of [llength $names] found"
  }
  # remove_buffers with no argument would strip the whole tree
  if {[llength $cells] > 0} {
    remove_buffers {*}$cells
  }
  puts "Delay buffers taken out of $clock: [llength $cells]"
}

# Leaf nets below a macro's old net: the builder's buffers are followed down to the nets that
# clock registers
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        # Dummy loads of the builder drive nothing
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A macro's clock pin loads a leaf like some fifty registers, so each macro gets a buffer of its own
# by its pin, in place of the leaf buffer: the new buffer hangs on the net above the nearest leaf.
set taken {}
set index 0
foreach entry $macro_clocks {
  lassign $entry inst pin driver driver_pin
  set net [[$driver findITerm $driver_pin] getNet]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best $net
  set best_distance Inf
  foreach leaf [leaf_nets $net] {
    if {[lsearch -exact $taken [$leaf getName]] >= 0} {
      continue
    }
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
  }
  lappend taken [$best getName]
  set leaf_driver [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $iterm connect $best
    puts [format "  %s/%s on %s" [$inst getName] $pin [$best getName]]
    continue
  }

  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
  set buffered [odb::dbNet_create $block clknet_macro_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %s/%s by %s on %s" [$inst getName] $pin [$buffer getName] [$feed getName]]
  incr index
}

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose

# The SDC's clock arrivals follow the built tree from here on
set ::clock_tree_built 1
load_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

write_stage 4_cts

report_clock_arrivals $reports_dir/cts_arrivals.txt {clk_core clk_smp}
report_setup_paths $reports_dir/cts_setup.txt
report_cells $reports_dir/cts_cells.txt
exec cat $reports_dir/cts_arrivals.txt >@ stdout
exec cat $reports_dir/cts_cells.txt >@ stdout
