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

# Output gate, the cell merging the two legs in front of it, and the gates of both legs
proc clock_path_cells {gate} {
  set merge [[[$gate findITerm CLK] getNet] getFirstOutput]
  set cells {}
  foreach iterm [[$merge getInst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        lappend cells $driver
      }
    }
  }
  return [concat $cells [list [$merge getInst] $gate]]
}

# Legalisation spreads a controller's cells over some 20 um around its centre, which adds a slow
# wire between the merge and the output gate. The clock path cells are therefore abutted in the
# nearest row segment with room between its fixed cells, and fixed before the rest is legalised.
proc place_clock_path {cells x y} {
  set block [ord::get_db_block]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }

  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) \
      + max([$box xMin] - $x, 0) + max($x - [$box xMax], 0)}]
    lappend candidates [list $distance $row]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend fixed [$inst getBBox]
    }
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set start [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set start [expr {$origin_x + (($start - $origin_x) / $site_width) * $site_width}]
    set moved 1
    while {$moved && $start + $width <= [$box xMax]} {
      set moved 0
      foreach inst_box $fixed {
        if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
            && [$inst_box xMin] < $start + $width && [$inst_box xMax] > $start} {
          set start [expr {$origin_x + (([$inst_box xMax] - $origin_x + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    if {$start >= [$box xMin] && $start + $width <= [$box xMax]} {
      foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $start [$box yMin]
        $inst setPlacementStatus FIRM
        incr start [[$inst getMaster] getWidth]
      }
      return
    }
  }
  error "no room for the clock path of [[lindex $cells end] getName]"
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
  place_clock_path [clock_path_cells $gate] $centre_x $centre_y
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

# The output gates are sized up from the RTL's cell, as they drive the first branches of the trees
foreach {port_name output_gate} $clock_controllers {
  [$block findInst $output_gate] swapMaster [[ord::get_db] findMaster $output_gate_cell]
  place_controller $port_name $output_gate
}

# The RTL's clock gates are a level of the tree, so they take the tree's flavour, and they are
# sized to drive the first buffers of their branch
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] && ![string match u_occ_* [$inst getName]] && $name ne $clock_gate_cell} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    incr swapped
  }
}
puts "Clock gates resized to $clock_gate_cell: $swapped"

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
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer \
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

# The builder also puts a root buffer in front of both trees below an output gate. On the clocks
# without padding, the output gate drives the first branches of both trees itself.
foreach {port_name output_gate} $clock_controllers {
  if {$port_name ni $cts_unpadded_clocks} {
    continue
  }
  set roots {}
  foreach iterm [[output_net [$block findInst $output_gate]] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [get_cells [[$iterm getInst] getName]]
    }
  }
  if {[llength $roots] > 0} {
    remove_buffers {*}$roots
  }
  puts "Root buffers taken out below $output_gate: [llength $roots]"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The builder starts every gated branch with a root buffer of its own. The late branches of each
# clock lose it, so their gate drives the next level directly, while the earlier ones keep it to
# hold the skew. Branches are compared by their latest sink on the tree as built.
set_case_analysis 0 [get_ports $test_mode_port]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Full timing update first, since a pin arrival read from a stale timer can crash it
sta::worst_slack -max
set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} {
    continue
  }
  set loads [input_loads [output_net $inst]]
  set root [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    continue
  }
  set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
  set latest 0.0
  foreach iterm [clock_sinks [output_net $inst]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  dict lappend branches $clock [list $root $latest]
}
unset_case_analysis [get_ports $test_mode_port]

set roots {}
dict for {clock clock_branches} $branches {
  set clock_latest [tcl::mathfunc::max {*}[lmap branch $clock_branches { lindex $branch 1 }]]
  foreach branch $clock_branches {
    lassign $branch root latest
    if {$latest > $clock_latest - $gate_root_window} {
      lappend roots [get_cells [$root getName]]
    }
  }
}
if {[llength $roots] > 0} {
  remove_buffers {*}$roots
}
puts "Root buffers taken out below the clock gates: [llength $roots]"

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

  # A far macro's wire on the leaf's feed net slows that branch and the macro alike. The macro is
  # fed instead from one level higher, by a buffer beside the branch buffer, which drives the wire
  # to the buffer at the pin.
  set feed [[$leaf_driver findITerm A] getNet]
  set branch_driver [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$branch_driver getMaster] getName]]} {
    set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_feed_$index]
    set feed_net [odb::dbNet_create $block clknet_macro_feed_$index]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm A] connect [[$branch_driver findITerm A] getNet]
    [$feed_buffer findITerm Y] connect $feed_net
    lassign [$branch_driver getLocation] x y
    $feed_buffer setLocation $x $y
    $feed_buffer setPlacementStatus PLACED
    set feed $feed_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] clkbuf_macro_$index]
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
