# Pins by edge, in bus order, on the routing tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Track origin and step of a layer across the given direction
proc track_pattern {layer_name across} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Spread pins evenly from start to end (fractions of the edge), cycling through the layers
proc spread_pins {names edge start end layers} {
  global die_x0 die_y0 die_x1 die_y1 dbu pin_depth
  set count [llength $names]
  if {$edge in {west east}} {
    set low $die_y0
    set length [expr {$die_y1 - $die_y0}]
  } else {
    set low $die_x0
    set length [expr {$die_x1 - $die_x0}]
  }
  set step [expr {($end - $start) * $length / max(1, $count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    lassign [track_pattern $layer [expr {$edge in {west east} ? "y" : "x"}]] origin pitch
    set along [expr {$low + $start * $length + ($index + 0.5) * $step}]
    set along_dbu [expr {$origin + round(($along * $dbu - $origin) / double($pitch)) * $pitch}]
    set along [expr {$along_dbu / double($dbu)}]
    switch $edge {
      west  { set location [list $die_x0 $along]; set size [list $pin_depth $width] }
      east  { set location [list $die_x1 $along]; set size [list $pin_depth $width] }
      south { set location [list $along $die_y0]; set size [list $width $pin_depth] }
      north { set location [list $along $die_y1]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Put a clock among its bus so that it enters at the middle of the group
proc with_clock_in_middle {names clock} {
  set middle [expr {[llength $names] / 2}]
  return [linsert $names $middle $clock]
}

set placed {}

# West: sample bus in the lower part of the edge, by the FIFO write side
set west [with_clock_in_middle [ports_matching {smp_* rst_smp_n}] clk_smp]
lassign $pin_span_west start end
spread_pins $west west $start $end [lindex $pin_layers_horizontal 0]
lappend placed {*}$west

# East: grant mask over the whole height, alternating layers
set east [ports_matching {grant_mask* grant_strobe}]
lassign $pin_span_east start end
spread_pins $east east $start $end $pin_layers_horizontal
lappend placed {*}$east

# North: AHB above the bridge and register file
set north [lsearch -all -inline -not -exact [ports_matching {h*}] hclk]
set north [with_clock_in_middle $north hclk]
lassign $pin_span_north start end
spread_pins $north north $start $end $pin_layers_vertical
lappend placed {*}$north

# South: core clock at the centre, test and reset pins around it
set south [ports_matching {rst_core_n tclk test_mode scan_en scan_in* scan_out*}]
set south [with_clock_in_middle $south clk_core]
lassign $pin_span_south start end
spread_pins $south south $start $end $pin_layers_vertical
lappend placed {*}$south

# Every port must have an edge
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without an edge: $missing"
}
puts "Pins placed: west [llength $west], east [llength $east], north [llength $north], south [llength $south]"
