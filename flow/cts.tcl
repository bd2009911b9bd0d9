# Clock tree: controllers and trunks, the tree builder, then the macro clock branches and leaf padding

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

# Macro clock branches leave the tree builder's view, which would give them a tree of their own.
# Each macro has its own clock gate in its wrapper, and the gate's clock pin is held out in place of
# the macro's.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ne $macro_clock_pin || $net eq "NULL"} {
      continue
    }
    set hung $iterm
    set gate [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set hung [$gate findITerm CLK]
    }
    set driver [[$hung getNet] getFirstOutput]
    lappend macro_clocks [list $hung [$driver getInst] [[$driver getMTerm] getName] $iterm]
    $hung disconnect
  }
}
puts "Macro clock branches held out of the tree: [llength $macro_clocks]"

# The tree is built for the functional clocks. With test_mode free, tclk reaches every
# register through the controllers, and the builder would balance all domains to one latency.
set_case_analysis 0 [get_ports $test_mode_port]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -delay_buffer_derate $cts_delay_buffer_derate -apply_ndr $cts_apply_ndr -repair_clock_nets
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

# The builder puts a branch buffer at the centre of its sinks, which can lie well off the way from
# the output gate to them: on one placement the gate tree's branch stood 58 um north of the gate and
# 91 um from the leaves south-east of it, and the threshold registers behind those leaves ended
# 22 ps over the insertion budget. A branch whose loads are all leaf buffers or clock gates is
# moved to the point that gives its farthest load the shortest way from the output gate, and of
# those points to the one with the least wire. The leaves are then balanced by the padding below.
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    # Dummy loads of the builder stay where they are
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![regexp {^(BUF|ICG)} $master]} {
      return {}
    }
    if {[string match BUF* $master] && ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] - x y
    lappend points [list $x $y]
  }
  return $points
}

proc best_branch_point {root points step} {
  lassign $root root_x root_y
  set xs [concat $root_x [lmap point $points { lindex $point 0 }]]
  set ys [concat $root_y [lmap point $points { lindex $point 1 }]]
  set best {}
  for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {incr x $step} {
    for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {incr y $step} {
      set trunk [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set longest 0
      set wire $trunk
      foreach point $points {
        set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        set longest [expr {max($longest, $length)}]
        incr wire $length
      }
      set cost [list [expr {$trunk + $longest}] $wire]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [concat $cost $x $y]
      }
    }
  }
  return [lrange $best 2 3]
}

set dbu [$block getDbUnitsPerMicron]
foreach {port_name output_gate} $clock_controllers {
  set gate [$block findInst $output_gate]
  set root [lrange [[$gate findITerm GCLK] getAvgXY] 1 2]
  foreach iterm [[output_net $gate] getITerms] {
    set branch [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$branch getMaster] getName]]} {
      continue
    }
    set points [load_points [output_net $branch]]
    if {[llength $points] == 0} {
      continue
    }
    lassign [best_branch_point $root $points $dbu] x y
    lassign [$branch getLocation] old_x old_y
    $branch setLocation $x $y
    puts [format "Branch %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$branch getName] \
      [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
detailed_placement

# Every gated branch keeps the root buffer that the builder gives it, so that each register stands
# the same number of levels below the output gate whether or not an RTL gate is one of them. An
# earlier version took the root buffer out of the latest gated branches, which depended on the
# placement: on one it spread clk_core by 101 ps before repair.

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

# A macro's clock pin loads a leaf like some fifty registers, so each macro's clock gate stands by
# its pin in place of the leaf buffer, and hangs on the net above the nearest leaf. A macro without a
# gate gets a buffer there instead.
set taken {}
set index 0
# Buffers between a tree cell and the first cell above it that is no buffer (the output gate)
proc tree_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
# Each macro's nearest leaf first, then the feeds. A macro is fed macro_feed_levels above its leaf,
# but no higher in the tree than the deepest of those feed points: a leaf on a short branch put a
# weight bank's feed one level nearer the root than the other macros' on one placement, 87 ps ahead
# of the latest register at SS, past the skew budget.
set macro_leaves {}
set feed_depth 0
foreach entry $macro_clocks {
  lassign $entry iterm driver driver_pin macro_pin
  set net [[$driver findITerm $driver_pin] getNet]
  lassign [$macro_pin getAvgXY] - pin_x pin_y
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
  lappend macro_leaves $best
  set leaf_driver [[$best getFirstOutput] getInst]
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set feed_depth [expr {max($feed_depth, [tree_depth $leaf_driver] - $macro_feed_levels)}]
  }
}
puts "Macro feeds no nearer the root than tree depth $feed_depth"

foreach entry $macro_clocks best $macro_leaves {
  lassign $entry iterm driver driver_pin macro_pin
  lassign [$macro_pin getAvgXY] - pin_x pin_y
  set leaf_driver [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $iterm connect $best
    puts [format "  %s/%s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]]
    continue
  }

  # A far macro's wire on the leaf's feed net slows that branch and the macro alike. The macro is
  # fed instead by a buffer of its own beside a branch buffer higher up, which drives the wire to the
  # gate or buffer at the pin.
  set feed [[$leaf_driver findITerm A] getNet]
  set branch_driver ""
  for {set level 0} {$level < $macro_feed_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[tree_depth [$driver getInst]] < $feed_depth} {
      break
    }
    set branch_driver [$driver getInst]
    set feed [[$branch_driver findITerm A] getNet]
  }
  if {$branch_driver ne ""} {
    set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_feed_$index]
    set feed_net [odb::dbNet_create $block clknet_macro_feed_$index]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm A] connect $feed
    [$feed_buffer findITerm Y] connect $feed_net
    lassign [$branch_driver getLocation] x y
    $feed_buffer setLocation $x $y
    $feed_buffer setPlacementStatus PLACED
    puts [format "  feed of %s beside %s, %d levels above the leaf" [[$macro_pin getInst] getName] \
      [$branch_driver getName] $level]
    set feed $feed_net
  }
  if {$iterm ne $macro_pin} {
    set gate [$iterm getInst]
    $iterm connect $feed
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "  %s by its pin on %s" [$gate getName] [$feed getName]]
    incr index
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] clkbuf_macro_$index]
  set buffered [odb::dbNet_create $block clknet_macro_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %s by %s on %s" [[$iterm getInst] getName] [$buffer getName] [$feed getName]]
  incr index
}

# A clock gate whose registers all take D straight from the registers behind one other gate hangs
# on that gate's leaf. The builder clusters gates by place alone: on one placement the energy
# snapshot gates came on leaves of their own, 20 to 25 ps after their accumulators' gates at FF,
# and repair put 1,311 hold buffers on the snapshot D pins. On one leaf the two gates' clocks
# part only below the gates. A leaf buffer left without loads is taken out.
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc copy_source_gate {gate} {
  set source ""
  set registers 0
  foreach iterm [clock_sinks [output_net $gate]] {
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return ""
    }
    incr registers
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
      return ""
    }
    set launch [[$data getFirstOutput] getInst]
    if {![regexp {^(DFF|SDF)} [[$launch getMaster] getName]]} {
      return ""
    }
    set above [gate_above $launch]
    if {$above eq "NULL" || $above eq $gate || ($source ne "" && $above ne $source)} {
      return ""
    }
    set source $above
  }
  return [expr {$registers > 0 ? $source : ""}]
}

set paired 0
set emptied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} {
    continue
  }
  set source [copy_source_gate $inst]
  if {$source eq ""} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_leaf [$clock_pin getNet]
  set new_leaf [[$source findITerm CLK] getNet]
  if {$old_leaf eq $new_leaf} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $new_leaf
  lappend emptied $old_leaf
  incr paired
}
set removed 0
foreach net [lsort -unique $emptied] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Clock gates hung on the leaf of the gate that their registers copy from: $paired, emptied leaf buffers taken out: $removed"

# A buffer that clocks registers is moved to the centre of its loads where its farthest load is
# over leaf_reach_um away and the centre is nearer. The builder places the low branches of a small
# tree at its branch points: on one placement a clk_smp branch stood at the corner of its 15 FIFO
# registers, 66 um from the farthest, whose clock pins then read 67.8 ps of slew at TT.
set centred 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {$registers == 0} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set farthest 0
  set farthest_centred 0
  foreach x $xs y $ys {
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    set farthest_centred [expr {max($farthest_centred, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$farthest > $leaf_reach_um * $dbu && $farthest_centred < $farthest} {
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $centre_x - $driver_x}] [expr {$y + $centre_y - $driver_y}]
    puts [format "Clock buffer %s to the centre of its %d loads: farthest %.1f um, was %.1f um" [$inst getName] \
      [llength $xs] [expr {$farthest_centred / double($dbu)}] [expr {$farthest / double($dbu)}]]
    incr centred
  }
}
puts "Register clock buffers moved to the centre of their loads: $centred"

# Leaf buffers and their latest register or macro clock pin, for each clock
proc leaf_arrivals {clock_names} {
  set leaves [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[regexp {^(u_occ_|spare_)} [get_full_name $pin]]} {
      continue
    }
    if {![regexp {^(DFF|SDF|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {$clock ni $clock_names} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || [lindex [dict get $leaves $leaf] 1] < $arrival} {
      dict set leaves $leaf [list $clock $arrival]
    }
  }
  return $leaves
}

# Leaves that end more than the window before their clock's latest get one small buffer in front.
# One such buffer adds at most about 20 ps at SS, so a padded leaf never passes the latest, and
# the tree's insertion delay stays where it was.
set_case_analysis 0 [get_ports $test_mode_port]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max
set leaves [leaf_arrivals {clk_core clk_smp}]
set latest [dict create]
dict for {leaf entry} $leaves {
  lassign $entry clock arrival
  if {![dict exists $latest $clock] || [dict get $latest $clock] < $arrival} {
    dict set latest $clock $arrival
  }
}
set padded 0
dict for {leaf entry} $leaves {
  lassign $entry clock arrival
  if {$arrival >= [dict get $latest $clock] - $skew_pad_window} {
    continue
  }
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer appends a number to the names that it is given
  set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $skew_pad_cell -load_pins [get_pins $leaf/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkpad_$padded -net_name clkpad_net_$padded]]
  [[$pad findITerm Y] getNet] setSigType CLOCK
  incr padded
}
unset_case_analysis [get_ports $test_mode_port]
puts "Leaves padded toward the latest: $padded of [dict size $leaves]"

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

# The tree is measured before any repair, at SS and FF in functional and capture modes, and a
# tree over the specification's insertion or skew budget stops the build here
set ::env(DB) $build_dir/4_cts.odb
set failed [catch {exec openroad -no_init -no_splash -exit [file dirname $flow_dir]/scripts/clock_report.tcl 2>@1} report]
puts $report
set channel [open $reports_dir/cts_clock_report.txt w]
puts $channel $report
close $channel
if {$failed} {
  error "the clock tree misses its budget before repair (reports/cts_clock_report.txt)"
}
