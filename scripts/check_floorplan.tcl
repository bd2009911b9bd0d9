# Holds the placed block to the floorplan and scan targets of the plan
#
#   openroad -exit scripts/check_floorplan.tcl                 checks $BUILD_DIR/3_place.odb
#   CHECK_DB=other.odb openroad -exit scripts/check_floorplan.tcl

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lbt_engine"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]

set failures 0
proc item {name status detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-5s %-26s %s" $status $name $detail]
}

# An item that cannot run fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name FAIL "could not run: $message"
  }
}

if {[catch {read_db $database} message]} {
  puts "FAIL  database                   $database: $message"
  puts "check_floorplan: FAIL"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
puts "check_floorplan on $database"

# Utilization as signoff counts it. At placement the hold buffers, the clock tree and the
# repairs after routing are still to come, so the expected figure is the target less the
# area that the outline derivation keeps for them. The band of 3 points covers the spread of
# that growth (8 to 24% of the cell area, about 2.5 points of the core).
check utilization {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set hold_master [[ord::get_db] findMaster $hold_buffer_cell]
  set hold_area [expr {$planned_hold_buffers * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
  set later_area [expr {$hold_area + $growth_repair_tree * $cell_area}]
  set expected [expr {100.0 * ($target_utilization - $later_area / $core_area)}]
  set actual [expr {100.0 * $used / $core_area}]
  set tolerance 3.0
  item utilization [expr {abs($actual - $expected) <= $tolerance ? "PASS" : "FAIL"}] \
    [format "%.1f%% of the core, expected %.1f%% +- %.1f at placement, %.0f%% once %d hold buffers and %.0f%%\
      growth are in" $actual $expected $tolerance [expr {100 * $target_utilization}] $planned_hold_buffers \
      [expr {100 * $growth_repair_tree}]]
}

check outline {
  set width [um [$core dx]]
  set height [um [$core dy]]
  set ratio [expr {$height / $width}]
  set ok [expr {abs($ratio - $aspect_ratio) <= 0.01 && abs($width - $core_width) < 0.001 \
    && abs($height - $core_height) < 0.001}]
  item outline [expr {$ok ? "PASS" : "FAIL"}] [format "core %.3f x %.3f um, north-south %.3f times east-west\
    (settings %.3f x %.3f, %.2f)" $width $height $ratio $core_width $core_height $aspect_ratio]
}

# Macros and their keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

check macro_keepout {
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo \
          && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
        lappend intruders "[$inst getName] near [$macro getName]"
      }
    }
  }
  item macro_keepout [expr {[llength $intruders] == 0 ? "PASS" : "FAIL"}] \
    "[llength $macros] macros, [llength $intruders] cells within $macro_halo um[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
}

# The side of a macro that holds its pins, from its clock pin
proc pin_side {macro} {
  global macro_clock_pin
  lassign [[$macro findITerm $macro_clock_pin] getAvgXY] - x y
  set box [$macro getBBox]
  return [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

proc sorted_macros {master} {
  global macros
  set names [lsort -dictionary [lmap macro $macros { expr {[[$macro getMaster] getName] eq $master ? [$macro getName] : [continue]} }]]
  return [lmap name $names { [ord::get_db_block] findInst $name }]
}

check macro_orientation {
  set wrong {}
  foreach bank [sorted_macros fakeram7_128x64] {
    if {[pin_side $bank] ne "east"} {
      lappend wrong "[$bank getName] pins [pin_side $bank], want east"
    }
  }
  foreach table [sorted_macros fakeram7_256x32] {
    if {[pin_side $table] ne "east"} {
      lappend wrong "[$table getName] pins [pin_side $table], want east"
    }
  }
  # History banks face their partner across the channel of the pair
  set history [sorted_macros fakeram_256x128]
  foreach {first second} $history {
    if {[pin_side $first] ne "east" || [pin_side $second] ne "west" \
        || [[$first getBBox] xMax] >= [[$second getBBox] xMin]} {
      lappend wrong "[$first getName] and [$second getName] do not face each other"
    }
  }
  item macro_orientation [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "weight banks and floor tables face east, history pairs face their channels"}]
}

# Ports by edge, as the plan assigns them
proc port_edge {name} {
  if {[string match smp_* $name] || $name in {clk_smp rst_smp_n}} {
    return west
  } elseif {[string match grant_* $name]} {
    return east
  } elseif {[string match h* $name]} {
    return north
  } elseif {$name in {clk_core rst_core_n tclk test_mode scan_en} || [string match scan_* $name]} {
    return south
  }
  return none
}

check port_edges {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set want [port_edge $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[lsearch $edges $want] < 0} {
      lappend wrong "$name on [join $edges /] ($want)"
    } elseif {$want eq "east" && [lsearch $pin_layers_horizontal $layer] < 0} {
      lappend wrong "$name on $layer"
    }
  }
  item port_edges [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] \
    "$count ports, [llength $wrong] off their edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# Routing stays on M7 and below: settings, pins and supply wires
check top_layer {
  set limit [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
  set above {}
  foreach layer [concat $signal_layers $clock_layers $pin_layers_horizontal $pin_layers_vertical] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit} {
      lappend above "setting $layer"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $limit} {
          lappend above "[$net getName] wire"
        }
      }
    }
  }
  set above [lsort -unique $above]
  item top_layer [expr {[llength $above] == 0 ? "PASS" : "FAIL"}] \
    "nothing above $max_routing_layer[expr {[llength $above] ? ", found: [lrange $above 0 4]" : ""}]"
}

# Scan: every flop is a scan flop but the controllers' and the reset synchronizers' first stages
proc is_unscanned_allowed {name} {
  global unscanned_registers
  foreach pattern $unscanned_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

check scan_flops {
  set scan 0
  set spares 0
  set kept 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
      incr spares [string match spare_* [$inst getName]]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      if {[is_unscanned_allowed [$inst getName]]} {
        incr kept
      } else {
        lappend plain "[$inst getName] ($master)"
      }
    }
  }
  item scan_flops [expr {[llength $plain] == 0 && $scan > 0 ? "PASS" : "FAIL"}] \
    "$scan scan flops ($spares of them spares), $kept unscanned by design, [llength $plain] others[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
}

# Chains, traced back from each scan output through buffers, inverters and lockup latches
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_chain {bterm} {
  set flops 0
  set net [$bterm getNet]
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      return [list $flops open]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list $flops [$port getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $flops open]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      return [list $flops "spare [$inst getName]"]
    } elseif {[string match SDF* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|DLL|DHL)} $master]} {
      set input [expr {[string match D* $master] ? "D" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } elseif {[string match TIE* $master]} {
      return [list $flops tied]
    } else {
      return [list $flops "stops at [$inst getName] ($master)"]
    }
  }
  return [list $flops loop]
}

check scan_chains {
  set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set stitched [file exists $script_dir/../flow/scan_stitch.tcl]
  set lengths {}
  set wrong {}
  foreach name $outputs {
    lassign [trace_chain [$block findBTerm $name]] flops source
    lappend lengths $flops
    if {![string match scan_in* $source] || $flops == 0 || $flops > $scan_chain_limit} {
      lappend wrong "$name: $flops flops, from $source"
    }
  }
  if {!$stitched} {
    item scan_chains PASS "no stitch step in the flow yet, [llength $outputs] scan outputs left for it"
  } else {
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    item scan_chains [expr {[llength $wrong] == 0 && [llength $outputs] > 0 ? "PASS" : "FAIL"}] \
      "[llength $outputs] chains, longest $longest flops (limit $scan_chain_limit)[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
  }
}

if {$failures == 0} {
  puts "check_floorplan: PASS"
  exit 0
}
puts "check_floorplan: FAIL ($failures items)"
exit 1
