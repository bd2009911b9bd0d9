# Decap cells, switching power and free sites of each floorplan region of a database
# Run: DB=build/lbt_engine/6_final.odb POWER=build/signoff/lbt_engine/power/instances.tsv openroad -no_init -exit scripts/decap_report.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]
set power_file [expr {[info exists ::env(POWER)] ? $::env(POWER) : "build/signoff/lbt_engine/power/instances.tsv"}]
set cdl_dir /opt/pdk/asap7/netlist

set check_name "decap report"
set check_verdict "DECAP REPORT"
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/open_database.tcl

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set block [open_database $db_file]
set dbu [$block getDbUnitsPerMicron]

# Sourced with the database already open, so that it defines its regions and runs no report of its own
source $script_dir/region_density.tcl

# Capacitance of a DECAPx1 of each flavour, taken as its INVx1's input pin at SS
set_cmd_units -capacitance fF
set inverter_cap [dict create]
foreach flavour $vt_flavours {
  set suffix [vt_suffix $flavour]
  set library [lsearch -inline [stdcell_liberty SS $flavour] *INVBUF*]
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
  set pin [get_lib_pins -quiet */INVx1_ASAP7_75t_$suffix/A]
  if {[llength $pin] != 1 || ![string is double -strict [get_property $pin capacitance]]} {
    fail "no input capacitance of INVx1_ASAP7_75t_$suffix in $library"
  }
  dict set inverter_cap $suffix [get_property $pin capacitance]
}

# Fins of the decaps and of INVx1 in each flavour's netlist
set fins [dict create]
foreach suffix [dict keys $inverter_cap] {
  set cdl_file $cdl_dir/asap7sc7p5t_28_$suffix.cdl
  if {[catch {open $cdl_file} channel]} {
    fail "cannot read $cdl_file"
  }
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\.SUBCKT\s+(\S+)} $line -> name]} {
      set cell [expr {[regexp {^(DECAP|INVx1_)} $name] ? $name : ""}]
      if {$cell ne ""} {
        dict set fins $cell 0
      }
    } elseif {[regexp -nocase {^\.ENDS} $line]} {
      set cell ""
    } elseif {$cell ne "" && [regexp {^M\S+\s.*\snfin=(\d+)} $line -> count]} {
      dict incr fins $cell $count
    }
  }
  close $channel
  set inverter INVx1_ASAP7_75t_$suffix
  if {![dict exists $fins $inverter] || [dict get $fins $inverter] == 0} {
    fail "no fins of $inverter in $cdl_file"
  }
}

proc decap_cap {master} {
  global fins inverter_cap
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix] || ![dict exists $fins $master] || [dict get $fins $master] == 0} {
    fail "no fins of $master in the kit's netlists"
  }
  return [expr {[dict get $inverter_cap $suffix] * [dict get $fins $master] / double([dict get $fins INVx1_ASAP7_75t_$suffix])}]
}

# Per-instance power of sign-off, with plain names
if {[catch {open $power_file} channel]} {
  fail "cannot read $power_file"
}
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $power_file: $header"
}
set instance_power [dict create]
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
    fail "line $line_number of $power_file does not parse: $line"
  }
  if {[dict exists $instance_power [lindex $fields 0]]} {
    fail "line $line_number of $power_file lists [lindex $fields 0] a second time"
  }
  dict set instance_power [lindex $fields 0] [expr {[lindex $fields 2] + [lindex $fields 3]}]
}
close $channel
if {[dict size $instance_power] == 0} {
  fail "$power_file holds no instances"
}

# Regions, each site of a row taken by the region that holds its centre
set regions [floorplan_regions]
set quantities {decaps area cap power sites covered}
foreach quantity $quantities {
  set $quantity [dict create]
  foreach {region box} $regions {
    dict set $quantity $region 0
  }
}

proc add {quantity region value} {
  upvar #0 $quantity table
  dict set table $region [expr {[dict get $table $region] + $value}]
}

proc region_of {x y} {
  global regions
  foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return ""
}

# Sites first to last (exclusive) of a row, split by region
proc row_spans {row first last} {
  global regions
  set origin [lindex [$row getOrigin] 0]
  set width [[$row getSite] getWidth]
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set spans {}
  foreach {region region_box} $regions {
    lassign $region_box x0 y0 x1 y1
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    set low [expr {max($first, int(ceil(($x0 - $origin) / double($width) - 0.5)))}]
    set high [expr {min($last, int(ceil(($x1 - $origin) / double($width) - 0.5)))}]
    if {$high > $low} {
      lappend spans [list $region [expr {$high - $low}]]
    }
  }
  return $spans
}

set rows_at [dict create]
foreach row [$block getRows] {
  if {[$row getDirection] ne "HORIZONTAL" || [$row getSpacing] != [[$row getSite] getWidth]} {
    fail "row [$row getName] is not a horizontal row of abutting sites"
  }
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
  foreach span [row_spans $row 0 [$row getSiteCount]] {
    add sites {*}$span
  }
}
if {[dict size $rows_at] == 0} {
  fail "$db_file holds no rows"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Power, decaps and covered sites of every placed instance but the macros
set unpowered {}
set outside {}
set off_rows {}
set unplaced 0
set decap_masters [dict create]
set matched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    incr matched [dict exists $instance_power $name]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$region eq ""} {
    lappend outside $name
    continue
  }
  if {[dict exists $instance_power $name]} {
    incr matched
    add power $region [dict get $instance_power $name]
  } else {
    lappend unpowered $name
  }
  set master_name [$master getName]
  if {[string match DECAP* $master_name]} {
    add decaps $region 1
    add area $region [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    add cap $region [decap_cap $master_name]
    dict incr decap_masters $master_name
  }
  if {[string match FILLER* $master_name]} {
    continue
  }
  set on_row 0
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach row [dict get $rows_at $y] {
      set origin [lindex [$row getOrigin] 0]
      set width [[$row getSite] getWidth]
      set first [expr {max(0, ([$box xMin] - $origin) / $width)}]
      set last [expr {min([$row getSiteCount], ([$box xMax] - $origin + $width - 1) / $width)}]
      if {$last > $first} {
        set on_row 1
        foreach span [row_spans $row $first $last] {
          add covered {*}$span
        }
      }
    }
  }
  if {!$on_row} {
    lappend off_rows $name
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {[llength $outside]} {
  fail "[llength $outside] instances stand in no region, such as [lrange $outside 0 4]"
}
if {[llength $off_rows]} {
  fail "[llength $off_rows] instances stand on no row, such as [lrange $off_rows 0 4]"
}
if {[llength $unpowered]} {
  fail "[llength $unpowered] instances have no power in $power_file, such as [lrange $unpowered 0 4]"
}
if {$matched != [dict size $instance_power]} {
  fail "[expr {[dict size $instance_power] - $matched}] instances of $power_file are not in $db_file, so the power is of another layout"
}
dict for {region count} $covered {
  if {$count > [dict get $sites $region]} {
    fail "$region: instances cover $count of its [dict get $sites $region] sites, so some overlap"
  }
}

# Report
puts "decap report: $db_file, power $power_file"
puts "  decap capacitance is an estimate: a DECAPx1 as its flavour's INVx1 input pin at SS, larger ones by fins"
puts "  [join [lmap {suffix value} $inverter_cap { format "INVx1 %s %.3f fF on %d fins" $suffix $value [dict get $fins INVx1_ASAP7_75t_$suffix] }] ", "]"
puts [format "  %-18s %7s %9s %11s %9s %9s %9s %6s" region decaps "area um2" "cap fF est" "power mW" sites free free%]
foreach {region box} [concat $regions total {}] {
  if {$region eq "total"} {
    set values [lmap quantity $quantities { tcl::mathop::+ {*}[dict values [set $quantity]] }]
  } else {
    set values [lmap quantity $quantities { dict get [set $quantity] $region }]
  }
  lassign $values region_decaps region_area region_cap region_power region_sites region_covered
  set free [expr {$region_sites - $region_covered}]
  puts [format "  %-18s %7d %9.1f %11.1f %9.3f %9d %9d %5.1f%%" $region $region_decaps $region_area $region_cap \
    [expr {1e3 * $region_power}] $region_sites $free [expr {100.0 * $free / max(1, $region_sites)}]]
}
foreach master [lsort -dictionary [dict keys $decap_masters]] {
  puts [format "  %-24s %7d  %.3f fF each" $master [dict get $decap_masters $master] [decap_cap $master]]
}
if {[dict size $decap_masters] == 0} {
  fail "no DECAP cells in $db_file"
}
puts "DECAP REPORT PASS"
