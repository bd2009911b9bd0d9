# Null ECO on a routed database: the ECO stage's incremental route with nothing changed must
# leave the wiring as it was, with no router markers. With REROUTE_NETS=n, every 200th
# three-pin net loses its wires first, up to n of them, and the router must route them again
# without a marker and without touching any other net.
# Run: DB=build/lbt_engine/5_route.odb openroad -no_init -exit scripts/eco_null.tcl

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/settings/routing.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/eco_hold.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/5_route.odb"}]
set work_dir [file normalize [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/lbt_engine/eco_null"}]]
set reroute_count [expr {[info exists ::env(REROUTE_NETS)] ? $::env(REROUTE_NETS) : 0}]

set check_name "eco_null"
set check_verdict "ECO NULL"
source [file join [file dirname [file normalize [info script]]] open_database.tcl]

set block [open_database $db_file]

# Wire length of all nets and of the named ones, routed nets and guides, and a checksum of the
# wire shapes of the nets not named, since the rounded lengths are too coarse for them
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]

proc wiring_summary {names} {
  set wired 0
  set guides 0
  set checksum 0
  set named_nets [dict create]
  foreach name $names {
    dict set named_nets $name 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      if {![dict exists $named_nets [$net getName]]} {
        set net_sum 0
        $::iterator begin $wire
        while {[$::iterator getNextPath $::path]} {
          while {[$::iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            set point [$::path_shape cget -point]
            set net_sum [expr {($net_sum * 31 + [$shape xMin] + 3 * [$shape yMin] + 5 * [$shape xMax] \
              + 7 * [$shape yMax] + 11 * [$point getX] + 13 * [$point getY]) % 2147483647}]
          }
        }
        set checksum [expr {($checksum + $net_sum) % 2147483647}]
      }
    }
    incr guides [llength [$net getGuides]]
  }
  set named 0.0
  if {[llength $names] > 0} {
    utl::redirectStringBegin
    report_wire_length -net $names -detailed_route
    set text [utl::redirectStringEnd]
    set lengths [regexp -all -inline -line {detailed route wire length: ([0-9.]+)um} $text]
    if {[llength $lengths] != 2 * [llength $names]} {
      fail "wire length report of [llength $names] nets not understood"
    }
    foreach {- length} $lengths {
      set named [expr {$named + $length}]
    }
  }
  return [list [routed_length] $named $wired $guides $checksum]
}

# The result, read in a session of its own
if {[info exists ::env(ECO_NULL_NAMES)]} {
  puts "eco_null summary: [wiring_summary $::env(ECO_NULL_NAMES)]"
  exit 0
}

# Nets routed again
set rerouted {}
set count 0
foreach net [$block getNets] {
  if {[llength $rerouted] >= $reroute_count} {
    break
  }
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] == 3 && [string first "\\" [$net getName]] < 0 && [incr count] % 200 == 0} {
    lappend rerouted $net
  }
}
set names [lmap net $rerouted { $net getName }]
lassign [wiring_summary $names] length_before rerouted_before wired_before guides_before checksum_before
foreach net $rerouted {
  puts "eco_null: wires of [$net getName] destroyed"
  odb::dbWire_destroy [$net getWire]
}

# The ECO stage's steps with no edit between them, its route session included. The empty marker
# report of the route stage sets its marker limit to zero.
file mkdir $work_dir
close [open $work_dir/route_drc.rpt w]
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
if {[catch {
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -verbose
  pin_access -verbose 1
  write_db $work_dir/5_eco_placed.odb
  exec env BUILD_DIR=$work_dir REPORTS=$work_dir ECO_MODE=null openroad -no_init -no_splash -threads $threads \
    -exit -log $work_dir/route.log $flow_dir/eco_route.tcl >@ stdout 2>@ stderr
  set summary [exec env ECO_NULL_NAMES=$names DB=$work_dir/5_eco.odb openroad -no_init -no_splash -exit \
    [info script] 2>@ stderr]
} message]} {
  fail "incremental route: $message"
}
if {![regexp {eco_null summary: (\S+) (\S+) (\d+) (\d+) (\d+)} $summary -> length_after rerouted_after wired_after \
    guides_after checksum_after]} {
  fail "no summary of the routed database"
}
set markers [count_markers $work_dir/eco_null_drc.rpt]

puts [format "eco_null: wire length %.2f um before, %.2f um after" $length_before $length_after]
puts [format "eco_null: nets routed again %d, %.2f um before, %.2f um after" [llength $rerouted] $rerouted_before $rerouted_after]
puts "eco_null: routed nets $wired_before before, $wired_after after; guides $guides_before before, $guides_after after"
puts "eco_null: wire checksum of the nets left alone $checksum_before before, $checksum_after after"
puts "eco_null: router markers $markers"

set failures {}
if {$checksum_after != $checksum_before || ([llength $rerouted] == 0 && $length_after != $length_before)} {
  lappend failures "the wiring of the nets left alone changed"
}
if {$wired_after != $wired_before || $guides_after != $guides_before} {
  lappend failures "the routed nets or their guides changed"
}
if {$markers != 0} {
  lappend failures "the router left $markers markers"
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "ECO NULL PASS"
