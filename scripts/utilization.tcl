# Utilization of the core by standard cells and macros, read from a database, and the outline
# that the same cell and macro area needs at the specification's 54%
# Run: DB=build/lbt_engine/6_final.odb openroad -no_init -exit scripts/utilization.tcl

set target_pct 54.0
set aspect_ratio 1.25
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]

set check_name "utilization"
set check_verdict "UTILIZATION"
source [file join [file dirname [file normalize [info script]]] open_database.tcl]

set block [open_database $db_file]
set dbu [$block getDbUnitsPerMicron]

# Areas in um2. Fillers and decaps take free room and are not counted; taps and spares are.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set decap_area 0.0
set cells 0
set macros 0
set spares 0
set decaps 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match DECAP* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
    incr decaps
    continue
  }
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match spare_* [string map {\\ ""} [$inst getName]]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  fail "no standard cells in $db_file"
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# The verdict stays on the figure judged before decaps: standard cells with the taps and the
# spares, and macros, without fillers and decaps
set used_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set bare_pct [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
set full_pct [expr {100.0 * ($cell_area + $decap_area + $macro_area) / $core_area}]

# Outline at the target, with the die's margin around the core kept as it is
set needed_core [expr {($cell_area + $macro_area) / ($target_pct / 100.0)}]
set needed_width [expr {sqrt($needed_core / $aspect_ratio)}]
set needed_height [expr {$needed_width * $aspect_ratio}]
set margin_x [expr {$die_width - $core_width}]
set margin_y [expr {$die_height - $core_height}]

puts "utilization: $db_file"
puts [format "  standard cells %7d  %10.1f um2" $cells $cell_area]
puts [format "    spares       %7d  %10.1f um2" $spares $spare_area]
puts [format "  decaps         %7d  %10.1f um2" $decaps $decap_area]
puts [format "  macros         %7d  %10.1f um2" $macros $macro_area]
puts [format "  core           %.3f x %.3f um  %10.1f um2" $core_width $core_height $core_area]
puts [format "  die            %.3f x %.3f um  %10.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  at %.0f%%: core %.1f x %.1f um (%.1f um2), die %.1f x %.1f um (%.1f um2)" $target_pct \
  $needed_width $needed_height $needed_core [expr {$needed_width + $margin_x}] [expr {$needed_height + $margin_y}] \
  [expr {($needed_width + $margin_x) * ($needed_height + $margin_y)}]]
puts [format "utilization: %.1f%% of the core without spares or decaps, %.1f%% with both" $bare_pct $full_pct]
puts [format "utilization: %.1f%% of the core, target %.0f%%" $used_pct $target_pct]
if {$used_pct > $target_pct} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
