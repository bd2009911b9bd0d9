# Spare cell groups, placed from the global placement and fixed before repair

source $flow_dir/settings/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Likely-ECO and compare-to-grant registers, by their centres in um
set eco_points {}
set fast_points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[spare_matches $name $spare_eco_registers]} {
    lappend eco_points $point
  }
  if {[spare_matches $name $spare_fast_registers]} {
    lappend fast_points $point
  }
}
if {[llength $eco_points] < $spare_clusters || [llength $fast_points] == 0} {
  utl::error FLW 940 "spares: [llength $eco_points] likely-ECO and [llength $fast_points] compare-to-grant registers found"
}

# Free intervals of each row: macros, taps, other fixed cells and blockages are in the way, the
# movable cells of the global placement are not
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin] \
        && [$obstacle xMin] < [$box xMax] && [$obstacle xMax] > [$box xMin]} {
      lappend taken [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  lappend rows [list $row [expr {([$box yMin] + [$box yMax]) / 2}] [lsort -integer -index 0 $taken]]
}
set rows [lsort -integer -index 1 $rows]

# Nearest free span of a part's width to (x, y) in dbu: {cost row start}, or {} if none
proc spare_span {x y width} {
  global rows
  set best {}
  foreach entry $rows {
    lassign $entry row row_y taken
    set dy [expr {abs($row_y - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set gap_start [$box xMin]
    foreach interval [concat $taken [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval taken_start taken_end
      set low [expr {$origin + (($gap_start - $origin + $site - 1) / $site) * $site}]
      set high [expr {$taken_start - $width}]
      if {$high >= $low} {
        set start [expr {min(max($x - $width / 2, $low), $high)}]
        set start [expr {$origin + (($start - $origin) / $site) * $site}]
        if {$start < $low} {
          incr start $site
        }
        if {$start <= $high} {
          set cost [expr {$dy + abs($start + $width / 2 - $x)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $start]
          }
        }
      }
      set gap_start [expr {max($gap_start, $taken_end)}]
    }
  }
  return $best
}

proc spare_take {row start width} {
  global rows
  set index 0
  foreach entry $rows {
    if {[lindex $entry 0] eq $row} {
      set taken [lsort -integer -index 0 [concat [lindex $entry 2] [list [list $start [expr {$start + $width}]]]]]
      lset rows $index 2 $taken
      return
    }
    incr index
  }
}

# One group at (x, y) in um: its parts legalized row by row, its gates SLVT near the compare-to-grant
# registers, every input on the tie net. Returns the group's centre in um.
set groups 0
set spare_cells {}
set spare_nets {}
set plan {}
proc spare_group {x y reason} {
  global groups dbu spare_parts spare_flop_flavour spare_gate_flavour spare_fast_flavour spare_tie_cell \
    spare_tie_pin fast_points spare_reach_um spare_cells spare_nets plan block group_reasons
  set db [ord::get_db]
  set group $groups
  set placed {}
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach part $spare_parts {
    set width 0
    foreach {base count} $part {
      incr width [expr {$count * [[$db findMaster ${base}_ASAP7_75t_$spare_flop_flavour] getWidth]}]
    }
    set span [spare_span [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width]
    if {$span eq {}} {
      utl::error FLW 941 "spares: no free span of [expr {$width / double($dbu)}] um for group $group"
    }
    lassign $span cost row start
    spare_take $row $start $width
    lappend placed [list $part $row $start]
    set sum_x [expr {$sum_x + $start + $width / 2.0}]
    set sum_y [expr {$sum_y + ([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $placed] / $dbu}]
  set centre_y [expr {$sum_y / [llength $placed] / $dbu}]

  set flavour $spare_gate_flavour
  foreach point $fast_points {
    if {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) <= $spare_reach_um} {
      set flavour $spare_fast_flavour
      break
    }
  }

  set tie_net [odb::dbNet_create $block spare_${group}_tie]
  lappend spare_nets $tie_net
  set index 0
  foreach entry $placed {
    lassign $entry part row start
    foreach {base count} $part {
      set cell_flavour [expr {$base in [list SDFHx1 $spare_tie_cell] ? $spare_flop_flavour : $flavour}]
      set master [$db findMaster ${base}_ASAP7_75t_$cell_flavour]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${group}_${index}_$base]
        $inst setOrient [$row getOrient]
        $inst setLocation $start [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr start [$master getWidth]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$base eq $spare_tie_cell ? [$mterm getName] eq $spare_tie_pin : [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        lappend spare_cells $inst
        lappend plan [list [$inst getName] [$master getName] [format %.3f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]] \
          [format %.3f [expr {[lindex [$inst getLocation] 1] / double($dbu)}]] [$inst getOrient] $group [$tie_net getName]]
        incr index
      }
    }
  }
  dict incr group_reasons "$reason $flavour"
  incr groups
  return [list $centre_x $centre_y]
}
set group_reasons [dict create]

# Step 1: a group at the centre of each cluster of likely-ECO registers (k-means along x plus y,
# started from registers evenly spaced in x, so that the result repeats)
set sorted [lsort -real -index 0 $eco_points]
set count [llength $sorted]
set centres {}
for {set k 0} {$k < $spare_clusters} {incr k} {
  lappend centres [lindex $sorted [expr {int(round($k * ($count - 1.0) / ($spare_clusters - 1)))}]]
}
for {set iteration 0} {$iteration < $spare_cluster_iterations} {incr iteration} {
  array unset sum_x
  array unset sum_y
  array unset members
  foreach point $eco_points {
    lassign $point x y
    set best 0
    set best_distance 1e30
    set k 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $k
      }
      incr k
    }
    set sum_x($best) [expr {[info exists sum_x($best)] ? $sum_x($best) + $x : $x}]
    set sum_y($best) [expr {[info exists sum_y($best)] ? $sum_y($best) + $y : $y}]
    incr members($best)
  }
  for {set k 0} {$k < $spare_clusters} {incr k} {
    if {[info exists members($k)]} {
      lset centres $k [list [expr {$sum_x($k) / $members($k)}] [expr {$sum_y($k) / $members($k)}]]
    }
  }
}
set group_centres {}
foreach centre $centres {
  lappend group_centres [spare_group {*}$centre cluster]
}

# Step 2: groups at the registers that are worst off, until every likely-ECO register has a group
# within the reach and enough groups for 8 flops and 60 gates within the near distance
proc spare_shortfall {point} {
  global group_centres spare_reach_um spare_near_um spare_near_groups
  lassign $point x y
  set nearest 1e30
  set near 0
  foreach centre $group_centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $spare_near_um} {
      incr near
    }
  }
  return [list [expr {($nearest > $spare_reach_um ? 100 : 0) + max(0, $spare_near_groups - $near)}] $nearest $near]
}
while {1} {
  set worst {}
  set worst_score 0
  foreach point $eco_points {
    set score [lindex [spare_shortfall $point] 0]
    if {$score > $worst_score} {
      set worst_score $score
      set worst $point
    }
  }
  if {$worst_score == 0} {
    break
  }
  set centre [spare_group {*}$worst coverage]
  lappend group_centres $centre
  if {[lindex [spare_shortfall $worst] 0] >= $worst_score} {
    utl::error FLW 942 "spares: the group at $centre, placed for the register at $worst, does not reach it"
  }
}

# Step 3: a coarse grid over the rest of the standard-cell area
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
for {set y [expr {$core_y0 + $spare_grid_um / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_grid_um}]} {
  for {set x [expr {$core_x0 + $spare_grid_um / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_grid_um}]} {
    set covered 0
    foreach centre $group_centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $spare_grid_um / 2} {
        set covered 1
        break
      }
    }
    set in_rows 0
    foreach entry $rows {
      set box [[lindex $entry 0] getBBox]
      if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
        set in_rows 1
        break
      }
    }
    if {!$covered && $in_rows} {
      lappend group_centres [spare_group $x $y grid]
    }
  }
}

# Supplies first, since global_connect passes over dont_touch cells. The flops stay free of
# dont_touch, because the tree builder stops on a dont_touch flop.
global_connect
foreach inst $spare_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Plan for the spare check, and the reach as placed
set channel [open $build_dir/spares.txt w]
puts $channel [join {instance master x_um y_um orient group tie_net} \t]
foreach line $plan {
  puts $channel [join $line \t]
}
close $channel
set worst_nearest 0.0
set fewest_near 1000000
foreach point $eco_points {
  lassign [spare_shortfall $point] score nearest near
  set worst_nearest [expr {max($worst_nearest, $nearest)}]
  set fewest_near [expr {min($fewest_near, $near)}]
}
puts [format "Spares: %d groups, %d cells; %s" $groups [llength $spare_cells] [join [lmap {key value} $group_reasons { string cat "$value $key" }] ", "]]
puts [format "Spares: every one of %d likely-ECO registers has a group within %.1f um and at least %d groups within %.0f um" \
  [llength $eco_points] $worst_nearest $fewest_near $spare_near_um]
