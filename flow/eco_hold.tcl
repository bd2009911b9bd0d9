# Holding routed nets out of the detailed router's reach, for the ECO stage

# The detailed router rips up and routes again every net that it reads, in its first pass over
# the whole block, whatever wiring the net has. A net is kept out of its reach only as a special
# net, whose special wiring it treats as a fixed shape. Each held net gets special wiring copied
# from its own wires and from the router's patches (which the wire path iterator does not return,
# so they are read from a DEF), its wires are detached and kept, and its guides are kept aside,
# since the router rejects guides on a special net. On release the wires are attached again.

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

# Patches of every routed net, from a DEF of the block: {net {layer x1 y1 x2 y2} ...}
# Nets that the router's marker report names
proc marker_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc read_patches {def_file} {
  set patches [dict create]
  set channel [open $def_file]
  set in_nets 0
  set net ""
  set count 0
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[string first "RECT" $line] < 0} {
      continue
    }
    if {![regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
        $line -> layer x y dx1 dy1 dx2 dy2]} {
      close $channel
      error "patch line of net $net not understood: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr count
  }
  close $channel
  if {!$in_nets} {
    error "no NETS section in $def_file"
  }
  puts "Patches read from the DEF: $count"
  return $patches
}

# Held nets: {net {wire guides}}
proc hold_nets {nets def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  write_def $def_file
  set patches [read_patches $def_file]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set held [dict create]
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    set name [$net getName]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
        incr shapes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $guides]
  }
  puts "Held nets: [dict size $held], with $shapes special shapes"
  return $held
}

proc release_nets {held} {
  dict for {net entry} $held {
    lassign $entry wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held net [$net getName] was given wires by the router"
    }
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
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
# The pins' access points must be in the database already (pin_access in an earlier session):
# the router's own pin access would see only the nets that it routes, and its writer then
# crashes on the held ones (odb::dbITerm::setAccessPoint, signal 11). A pin_access in this
# session would also leave the router with the design as it read it, every net unheld.
proc route_unwired_nets {drc_report maze_log def_file end_iteration} {
  lassign [routable_nets] to_route to_hold
  puts "Nets to route: [llength $to_route]"
  foreach net $to_route {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has no wires and no guides"
    }
  }

  # With no net to route the router stops on its empty guide list (DRT-0626), so it is not started
  set held [hold_nets $to_hold $def_file]
  file delete -force $drc_report
  set failed 0
  if {[llength $to_route] > 0} {
    set failed [catch {detailed_route -no_pin_access -output_drc $drc_report -output_maze $maze_log \
      -droute_end_iter $end_iteration -verbose 1} message]
  } else {
    close [open $drc_report w]
  }
  release_nets $held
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
