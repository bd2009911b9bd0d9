# Decap cells in the free sites of each tile, by the tile's switching power, before global routing

source $flow_dir/settings/decap.tcl
source $flow_dir/settings/decap_tiles.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($decap_tile_um * $dbu)}]
set columns [llength [lindex $decap_tile_power_mw 0]]
set tile_rows [llength $decap_tile_power_mw]
if {$columns != int(ceil([$core dx] / double($tile))) || $tile_rows != int(ceil([$core dy] / double($tile)))} {
  utl::error FLW 950 "decap: the tile table is $columns by $tile_rows, the core needs [expr {int(ceil([$core dx] / double($tile)))}] by [expr {int(ceil([$core dy] / double($tile)))}]"
}

# Capacitance of each decap master, in fF
set unit_ff [expr {1e15 * [get_property [lindex [get_lib_pins */$decap_reference_pin] 0] capacitance] \
  * [sta::unit_scale capacitance]}]
set masters {}
foreach name $decap_masters {
  regexp {x([0-9]+)$} $name - multiple
  lappend masters [list $name $multiple [[$db findMaster ${name}_ASAP7_75t_L] getWidth]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set smallest [lindex $masters end 2]

# Taken intervals of each row: every placed cell, the blockages, and the spare groups with their keep-out
set keepout [expr {round($decap_spare_keepout_um * $dbu)}]
set by_y [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set grow [expr {[string match spare_* [$inst getName]] ? $keepout : 0}]
  set row_height [[$inst getMaster] getHeight]
  for {set y [expr {[$box yMin] - ($grow > 0 ? $row_height : 0)}]} {$y <= [$box yMin] + ($grow > 0 ? $row_height : 0)} {incr y $row_height} {
    dict lappend by_y $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend by_y [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Free gaps of every row, split at the tile edges
set gaps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set y [$box yMin]
  set taken [expr {[dict exists $by_y $y] ? [lsort -integer -index 0 [dict get $by_y $y]] : {}}]
  set start [$box xMin]
  foreach interval [concat $taken [list [list [$box xMax] [$box xMax]]]] {
    lassign $interval taken_start taken_end
    set low [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$origin + ((min($taken_start, [$box xMax]) - $origin) / $site_width) * $site_width}]
    while {$high - $low >= $smallest} {
      set column [expr {($low - [$core xMin]) / $tile}]
      set edge [expr {[$core xMin] + ($column + 1) * $tile}]
      set edge [expr {$origin + (($edge - $origin) / $site_width) * $site_width}]
      set end [expr {min($high, max($edge, $low + $site_width))}]
      set tile_row [expr {min($tile_rows - 1, ($y - [$core yMin]) / $tile)}]
      dict lappend gaps "[expr {min($columns - 1, $column)}] $tile_row" [list $row $low $end]
      set low $end
    }
    set start [expr {max($start, $taken_end)}]
  }
}

# Flavour of the cell that ends where a gap starts, so that the decap continues its implant
set flavour_at [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master - flavour]} {
    set box [$inst getBBox]
    dict set flavour_at "[$box yMin] [$box xMax]" $flavour
  }
}

# Fill of a tile's gaps with the same share of their sites, left-aligned, carrying the remainder from
# gap to gap. Returns the capacitance in fF, and creates the cells only if asked.
proc decap_fill {tile_gaps share create} {
  global masters unit_ff flavour_at decap_index
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0.0
  set carry 0.0
  foreach gap $tile_gaps {
    lassign $gap row low high
    set budget [expr {$carry + $share * ($high - $low)}]
    set x $low
    set y [[$row getBBox] yMin]
    set flavour [expr {[dict exists $flavour_at "$y $low"] ? [dict get $flavour_at "$y $low"] : "L"}]
    foreach entry $masters {
      lassign $entry name multiple width
      while {$width <= $budget && $x + $width <= $high} {
        if {$create} {
          set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_$flavour] decap_$decap_index]
          incr decap_index
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
        }
        incr x $width
        set budget [expr {$budget - $width}]
        set total [expr {$total + $multiple * $unit_ff}]
      }
    }
    set carry $budget
  }
  return $total
}

# Each tile's share of free sites, found in a few rounds since narrow gaps take the smaller decaps
set voltage_frequency [expr {$decap_supply_v * $decap_supply_v * $decap_frequency_ghz * 1e9}]
set decap_index 0
set placed_ff 0.0
set tile_lines {}
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column $tile_row"
    set tile_gaps [expr {[dict exists $gaps $key] ? [dict get $gaps $key] : {}}]
    set free 0
    foreach gap $tile_gaps {
      incr free [expr {[lindex $gap 2] - [lindex $gap 1]}]
    }
    set power_mw [lindex $decap_tile_power_mw $tile_row $column]
    set switched_ff [expr {1e15 * $power_mw * 1e-3 / $voltage_frequency}]
    set target_ff [expr {$decap_share_of_switched * $switched_ff}]
    set share 0.0
    if {$free > 0 && $target_ff > 0} {
      set widest [lindex $masters 0]
      set share [expr {min($decap_free_site_share, $target_ff / ([lindex $widest 1] * $unit_ff) * [lindex $widest 2] / $free)}]
      for {set round 0} {$round < 4 && $share < $decap_free_site_share} {incr round} {
        set reached [decap_fill $tile_gaps $share 0]
        if {$reached >= $target_ff || $reached == 0} {
          break
        }
        set share [expr {min($decap_free_site_share, $share * $target_ff / $reached)}]
      }
    }
    set tile_ff [expr {$share > 0 ? [decap_fill $tile_gaps $share 1] : 0.0}]
    set placed_ff [expr {$placed_ff + $tile_ff}]
    lappend tile_lines [format "%3d %3d %8.4f %8.1f %8.1f %8d %6.3f" $column $tile_row $power_mw $switched_ff $tile_ff \
      [expr {$free / $site_width}] $share]
  }
}
global_connect

set channel [open $reports_dir/decap.txt w]
puts $channel [format "Decap: %d cells, %.1f pF estimated from %s at %.3f fF a unit, against %.1f pF switched a cycle" \
  $decap_index [expr {$placed_ff / 1e3}] $decap_reference_pin $unit_ff \
  [expr {1e15 * [::tcl::mathop::+ {*}[concat {*}$decap_tile_power_mw]] * 1e-3 / $voltage_frequency / 1e3}]]
puts $channel "column row power_mw switched_ff decap_ff free_sites share"
puts $channel [join $tile_lines \n]
close $channel
exec head -1 $reports_dir/decap.txt >@ stdout
