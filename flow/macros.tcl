# Macro placement from the data flow, blockages over narrow channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Instances of a master, sorted by instance name
proc macros_of {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snap up to the site grid from the core origin, place, and return the placed box.
# place_macro puts the pins on their tracks, which can lift a macro past the north edge, so
# it then goes down by a track pitch.
proc put_macro {inst x y orientation} {
  global core_x0 core_y1 site_width macro_track_pitch
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus PLACED
  set pitch [expr {round($macro_track_pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  while {[lindex [macro_box $inst] 3] > $core_y1 + 1e-6} {
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y - $pitch}]
  }
  $inst setPlacementStatus FIRM
  return [macro_box $inst]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

set history [macros_of fakeram_256x128]
set weights [macros_of fakeram7_128x64]
set floors [macros_of fakeram7_256x32]
if {[llength $history] != 4 || [llength $weights] != 4 || [llength $floors] != 2} {
  error "expected 4 history banks, 4 weight banks and 2 floor tables, found\
    [llength $history], [llength $weights] and [llength $floors]"
}

# History banks: a row under the north edge from the west corner. Pairs face a shared
# channel that holds their write registers (first of a pair mirrored, pins east; second
# plain, pins west) and stand back to back with the next pair.
puts "History row"
lassign [macro_size [lindex $history 0]] history_width history_height
set x $core_x0
set y [expr {$core_y1 - $history_height}]
set history_bottom $y
foreach bank $history index {0 1 2 3} {
  if {$index % 2 == 0} {
    lassign [put_macro $bank $x $y MY] - bottom right
    set x [expr {$right + $history_channel}]
  } else {
    lassign [put_macro $bank $x $y R0] - bottom right
    set x $right
  }
  set history_bottom [expr {min($history_bottom, $bottom)}]
}
set history_right $x

# Floor tables: one column against the back of the last history bank, mirrored so that
# their pins face east into the band that holds the floor update and the decision logic.
# Stacked one track apart, the end pins of the two tables broke the M4 spacing rule between
# them, which the router cannot repair, so the tables stand a halo apart.
puts "Floor tables"
lassign [macro_size [lindex $floors 0]] floor_width floor_height
set y $core_y1
foreach table $floors {
  lassign [put_macro $table $history_right [expr {$y - $floor_height}] MY] - bottom
  set y [expr {$bottom - $macro_halo}]
}

# Weight banks: one column west of the beam units, mirrored so that their pins face east.
# Bank k stands level with beam unit k, bank 0 at the top, bank 3 flush with the south edge.
puts "Weight column"
lassign [macro_size [lindex $weights 0]] weight_width weight_height
set band_height [expr {$history_bottom - $macro_halo - $core_y0}]
set count [llength $weights]
set weight_gap [expr {min($weight_gap_max, ($band_height - $count * $weight_height) / ($count - 1))}]
if {$weight_gap < 0} {
  error [format "weight column (%.1f um) does not fit the datapath band (%.1f um)" \
    [expr {$count * $weight_height}] $band_height]
}
set x [expr {$core_x0 + $west_strip + $macro_halo}]
set y [expr {$core_y0 + ($count - 1) * ($weight_height + $weight_gap)}]
foreach bank $weights {
  put_macro $bank $x $y MY
  set y [expr {$y - $weight_height - $weight_gap}]
}

# Hard blockages over gaps between macros too narrow to hold a useful row
set macros [concat $history $floors $weights]
set limit [expr {2 * $macro_halo + $min_open_channel}]
set blocked 0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    lassign [macro_box $first] ax0 ay0 ax1 ay1
    lassign [macro_box $second] bx0 by0 bx1 by1
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $limit} {
      create_blockage -region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
        [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      incr blocked
    } elseif {$overlap_x > 0 && $gap_y > 0 && $gap_y < $limit} {
      create_blockage -region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
        [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      incr blocked
    }
  }
}
puts "Placement blockages over narrow channels: $blocked"
