# Holding routed nets out of the detailed router's reach, for the ECO stage

# The detailed router routes again every net that it reads, whatever wiring the net has, unless
# the net is marked dont_touch. It then keeps the net's wiring as it is and checks its own wires
# against it. (Held as special nets instead, as up to r12, the other nets were fixed shapes to
# it, and it left corner-spacing markers against them that only its checker found later.)

proc routed_length {} {
  utl::redirectStringBegin
  report_wire_length -detailed_route -summary
  set text [utl::redirectStringEnd]
  set total 0.0
  set layers 0
  foreach {- length} [regexp -all -inline -line {^\s*M\d+\s+([0-9.]+)um} $text] {
    set total [expr {$total + $length}]
    incr layers
  }
  if {$layers == 0} {
    error "no layer lengths in the wire length report"
  }
  return $total
}

proc count_markers {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^\s*violation type:} $text]
}

# Nets of each marker in a router report, one list a marker, named as in the database
proc marker_net_lists {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lists {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    lappend lists [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  }
  if {[llength $lists] != [count_markers $file]} {
    error "[count_markers $file] markers in $file, but [llength $lists] source lines"
  }
  return $lists
}

# Signal nets of more than one pin: those without wires, and the others
proc routable_nets {} {
  set unwired {}
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend wired $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired $net
    }
  }
  return [list $unwired $wired]
}

# Routes every net without wires, holding the others, and returns the router's marker count.
# The pins' access points must be in the database already (pin_access in an earlier session),
# since the router's own pin access of every pin takes three minutes here.
proc route_unwired_nets {drc_report maze_log end_iteration} {
  lassign [routable_nets] to_route to_hold
  puts "Nets to route: [llength $to_route], nets held: [llength $to_hold]"
  foreach net $to_route {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has no wires and no guides"
    }
  }

  # Nets marked before, the spare tie nets among them, stay marked after the route
  set marked {}
  foreach net $to_hold {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  file delete -force $drc_report
  set failed 0

  # With no net to route the router stops on its empty guide list (DRT-0626), so it is not started
  if {[llength $to_route] > 0} {
    set failed [catch {detailed_route -no_pin_access -output_drc $drc_report -output_maze $maze_log \
      -droute_end_iter $end_iteration -verbose 1} message]
  } else {
    close [open $drc_report w]
  }
  foreach net $marked {
    $net setDoNotTouch 0
  }
  if {$failed} {
    error "detailed route: $message"
  }

  foreach net $to_route {
    if {[$net getWire] eq "NULL"} {
      error "net [$net getName] is still without wires after the detailed route"
    }
  }
  return [count_markers $drc_report]
}

# Takes the wires off the named signal nets and leaves the database for another route session.
# Returns 0 when none of them had wires.
proc route_again {names reason} {
  set block [ord::get_db_block]
  set released {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend released $name
    }
  }
  if {[llength $released] == 0} {
    return 0
  }
  puts "$reason; the signal nets that they name are routed again: $released"
  write_db $::env(BUILD_DIR)/5_eco_placed.odb
  close [open $::env(BUILD_DIR)/5_eco_route_again w]
  return 1
}
