# Cell count and area by unit, from Yosys's statistics of the hierarchical netlist

package require json

proc module_base {name} {
  regsub {^\\} $name {} name
  regexp {^[A-Za-z0-9_]+} $name base
  return $base
}

proc unit_of_module {base} {
  global synth_units
  foreach {unit patterns} $synth_units {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $unit
      }
    }
  }
  return ""
}

proc liberty_area {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {area\s*:\s*([0-9.]+)} $text -> area
  return $area
}

proc add_to {dict_name unit key value} {
  upvar $dict_name totals
  if {[dict exists $totals $unit $key]} {
    set value [expr {[dict get $totals $unit $key] + $value}]
  }
  dict set totals $unit $key $value
}

proc write_unit_stat {json_file out_file top} {
  global macro_masters synth_units lib_dir

  # stat prints the Liberty reader's messages ahead of the JSON
  set channel [open $json_file]
  set text [read $channel]
  close $channel
  set modules [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules]

  set macro_area [dict create]
  foreach master $macro_masters {
    dict set macro_area $master [liberty_area $lib_dir/$master.lib]
  }

  # Walk the hierarchy from the top; a module not listed counts with its parent
  set totals [dict create]
  set vt_count [dict create L 0 R 0 SL 0]
  set stack [list [list "\\$top" 1 "top-level logic"]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] name count parent_unit
    set stack [lrange $stack 0 end-1]
    set unit [unit_of_module [module_base $name]]
    if {$unit eq ""} {
      set unit $parent_unit
    }
    # A module's area in the statistics includes its submodules
    set info [dict get $modules $name]
    set area [dict get $info area]
    dict for {type number} [dict get $info num_cells_by_type] {
      if {[dict exists $modules "\\$type"]} {
        set area [expr {$area - $number * [dict get $modules "\\$type" area]}]
      }
    }
    set cells 0
    set flops 0
    set macros 0
    dict for {type number} [dict get $info num_cells_by_type] {
      if {[dict exists $modules "\\$type"]} {
        lappend stack [list "\\$type" [expr {$count * $number}] $unit]
      } elseif {[dict exists $macro_area $type]} {
        incr macros $number
        set area [expr {$area - $number * [dict get $macro_area $type]}]
      } else {
        incr cells $number
        if {[regexp {^(DFF|SDF)} $type]} {
          incr flops $number
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> flavour]} {
          dict incr vt_count $flavour [expr {$count * $number}]
        }
      }
    }
    add_to totals $unit cells [expr {$count * $cells}]
    add_to totals $unit flops [expr {$count * $flops}]
    add_to totals $unit macros [expr {$count * $macros}]
    add_to totals $unit area [expr {$count * $area}]
  }

  set out [open $out_file w]
  set format "%-34s %8s %8s %7s %12s"
  puts $out [format $format unit cells flops macros "area (um2)"]
  set sum [dict create cells 0 flops 0 macros 0 area 0.0]
  foreach unit [concat [dict keys $synth_units] {{top-level logic}}] {
    if {![dict exists $totals $unit]} {
      continue
    }
    set row [dict get $totals $unit]
    puts $out [format $format $unit [dict get $row cells] [dict get $row flops] [dict get $row macros] \
      [format %.1f [dict get $row area]]]
    foreach key {cells flops macros area} {
      dict set sum $key [expr {[dict get $sum $key] + [dict get $row $key]}]
    }
  }
  puts $out [format $format total [dict get $sum cells] [dict get $sum flops] [dict get $sum macros] \
    [format %.1f [dict get $sum area]]]
  puts $out ""
  set all [dict get $sum cells]
  foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $out [format "%-5s %6d cells  %5.1f%%" $name [dict get $vt_count $flavour] \
      [expr {100.0 * [dict get $vt_count $flavour] / max(1, $all)}]]
  }
  set total_macro_area 0.0
  dict for {master area} $macro_area {
    set total_macro_area [expr {$total_macro_area + $area}]
  }
  puts $out ""
  puts $out "cell area excludes the macros; their Liberty areas are [join [lmap {m a} $macro_area {format "%s %s" $m $a}] {, }] um2"
  close $out
}
