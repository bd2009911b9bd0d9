# Placement density of each floorplan region, after global placement
#
# Sourced by the placement stage, or run alone on a database:
#   DB=build/lbt_engine/3_place.odb openroad -exit scripts/region_density.tcl

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc bounding {boxes} {
  set x0 [lindex $boxes 0 0]
  set y0 [lindex $boxes 0 1]
  set x1 [lindex $boxes 0 2]
  set y1 [lindex $boxes 0 3]
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Regions of the plan, found from the macros: the history row and the floor column make
# the north band, the weight column and the FIFO write side its west end, the grant column
# runs along the east edge, and the rest of the datapath band is split by the unit estimates
proc floorplan_regions {} {
  global macro_halo grant_column_width datapath_split
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend boxes $master [box_of $inst]
    }
  }
  lassign [bounding [dict get $boxes fakeram_256x128]] hx0 hy0 hx1 hy1
  lassign [bounding [dict get $boxes fakeram7_256x32]] fx0 fy0 fx1 fy1
  lassign [bounding [dict get $boxes fakeram7_128x64]] wx0 wy0 wx1 wy1
  set band_top [expr {min($hy0, $fy0) - $halo}]
  set grant_x0 [expr {$cx1 - round($grant_column_width * $dbu)}]
  set west_x1 [expr {$wx1 + $halo}]

  set regions [list \
    "history row" [list $cx0 $band_top $hx1 $cy1] \
    "north band east" [list $hx1 $band_top $grant_x0 $cy1] \
    "weight column" [list $cx0 $cy0 $west_x1 $band_top] \
  ]
  set x $west_x1
  set width [expr {$grant_x0 - $west_x1}]
  foreach {name share} $datapath_split {
    set next [expr {round($x + $share * $width)}]
    lappend regions $name [list $x $cy0 $next $band_top]
    set x $next
  }
  lappend regions "grant column" [list $grant_x0 $cy0 $cx1 $cy1]
  return $regions
}

proc report_region_density {{file ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [floorplan_regions]

  # Free area: the rows inside each region, which the macro halos already cut
  set free [dict create]
  set used [dict create]
  set units [dict create]
  foreach {name box} $regions {
    dict set free $name 0.0
    dict set used $name 0.0
    dict set units $name [dict create]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    foreach {name region} $regions {
      dict set free $name [expr {[dict get $free $name] + [overlap $box $region]}]
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set parts [split [$inst getName] /]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
    foreach {name region} $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        dict set used $name [expr {[dict get $used $name] + $area}]
        set before [expr {[dict exists $units $name $unit] ? [dict get $units $name $unit] : 0.0}]
        dict set units $name $unit [expr {$before + $area}]
        break
      }
    }
  }

  set lines {}
  lappend lines [format "%-18s %-32s %9s %9s %8s  %s" region "box (um)" "rows um2" "cells um2" density "main units (share of cell area)"]
  set total_free 0.0
  set total_used 0.0
  foreach {name region} $regions {
    set box_text [join [lmap value $region { format %.1f [expr {$value / double($dbu)}] }] " "]
    set free_area [expr {[dict get $free $name] / $dbu / $dbu}]
    set used_area [expr {[dict get $used $name] / $dbu / $dbu}]
    set total_free [expr {$total_free + $free_area}]
    set total_used [expr {$total_used + $used_area}]
    set shares [dict get $units $name]
    set ranked [lsort -stride 2 -index 1 -real -decreasing $shares]
    set main {}
    foreach {unit area} [lrange $ranked 0 5] {
      lappend main [format "%s %.0f%%" $unit [expr {100.0 * $area / max(1.0, [dict get $used $name])}]]
    }
    lappend lines [format "%-18s %-32s %9.1f %9.1f %7.1f%%  %s" $name $box_text $free_area $used_area \
      [expr {100.0 * $used_area / max(1e-9, $free_area)}] [join $main ", "]]
  }
  lappend lines [format "%-18s %-32s %9.1f %9.1f %7.1f%%" core "" $total_free $total_used \
    [expr {100.0 * $total_used / max(1e-9, $total_free)}]]
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

if {[info exists ::env(DB)] && [[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DB)
  report_region_density
}
