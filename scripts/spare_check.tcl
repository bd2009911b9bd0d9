# Spare cells of a database held against the list written at their insertion
# Run: DB=build/lbt_engine/6_final.odb SPARE_PLAN=build/lbt_engine/spares.txt openroad -no_init -exit scripts/spare_check.tcl
# STITCH_LIST defaults to scan_chains.txt beside the database. SPARE_LIST=file also writes the
# hand-off spare list, once every check has passed.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : [file join [file dirname $db_file] spares.txt]}]
set stitch_file [expr {[info exists ::env(STITCH_LIST)] ? $::env(STITCH_LIST) : [file join [file dirname $db_file] scan_chains.txt]}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]

set check_name "spares"
set check_verdict "SPARES"
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/open_database.tcl

# Cells of one group and their flavours, as the flow's settings give them
set settings_file [file join [file dirname $script_dir] flow settings spares.tcl]
if {[catch {source $settings_file} message]} {
  fail "cannot read $settings_file: $message"
}
set group_cells [dict create]
foreach part $spare_parts {
  foreach {cell count} $part {
    dict incr group_cells $cell $count
  }
}
set group_size [tcl::mathop::+ {*}[dict values $group_cells]]
set flavour_names {L LVT R RVT SL SLVT}
set orients {R0 R90 R180 R270 MY MX MXR90 MYR90}

# Plan
if {[catch {open $plan_file} channel]} {
  fail "cannot read the plan $plan_file"
}
set header "instance\tmaster\tx_um\ty_um\torient\tgroup\ttie_net"
if {[gets $channel line] < 0 || $line ne $header} {
  fail "$plan_file does not start with the header '[string map {\t " "} $header]'"
}
set plan [dict create]
set groups [dict create]
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name master x y orient group tie_net
  if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y] \
      || ![string is digit -strict $group] || $orient ni $orients \
      || ![regexp {^spare_(\d+)_(\d+)_([A-Za-z0-9]+)$} $name -> name_group index cell] \
      || $name_group != $group || ![regexp "^${cell}_ASAP7_75t_(L|R|SL)\$" $master -> suffix] \
      || $tie_net ne "spare_${group}_tie"} {
    fail "$plan_file line $line_number does not parse: $line"
  }
  if {[dict exists $plan $name]} {
    fail "$plan_file line $line_number: $name is listed twice"
  }
  dict set plan $name [dict create master $master x $x y $y orient $orient group $group tie_net $tie_net \
    index $index cell $cell suffix $suffix]
  dict lappend groups $group $name
}
close $channel
if {[dict size $plan] == 0} {
  fail "$plan_file lists no spares"
}

# Groups of the plan: the cells of a group, the flops and the tie in their flavour, the gates in one
set flavours [dict create]
dict for {group names} $groups {
  set cells [dict create]
  set indices {}
  set gate_suffixes {}
  foreach name $names {
    set cell [dict get $plan $name cell]
    dict incr cells $cell
    lappend indices [dict get $plan $name index]
    if {[string match SDFH* $cell] || $cell eq $spare_tie_cell} {
      if {[dict get $plan $name suffix] ne $spare_flop_flavour} {
        fail "$plan_file: $name is planned as [dict get $plan $name master], not of flavour $spare_flop_flavour"
      }
    } else {
      lappend gate_suffixes [dict get $plan $name suffix]
    }
  }
  if {[lsort -stride 2 $cells] ne [lsort -stride 2 $group_cells] || [llength [lsort -unique $indices]] != [llength $names]} {
    fail "$plan_file: group $group holds [lsort -dictionary $names], not the cells of a group ($group_cells)"
  }
  set gate_suffix [lsort -unique $gate_suffixes]
  if {[llength $gate_suffix] != 1 || $gate_suffix ni [list $spare_gate_flavour $spare_fast_flavour]} {
    fail "$plan_file: the gates of group $group are of flavours $gate_suffix, not all $spare_gate_flavour or all $spare_fast_flavour"
  }
  dict set flavours $group [dict get $flavour_names $gate_suffix]
}

# Scan chain list of the stitch
if {[catch {open $stitch_file} channel]} {
  fail "cannot read the chain list $stitch_file"
}
set chained [dict create]
set chain -1
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s} $line -> chain]} {
    continue
  }
  if {![regexp {^\s+(\S+)\s*$} $line -> name] || $chain < 0} {
    fail "$stitch_file line $line_number: cannot read '$line'"
  }
  dict set chained $name $chain
}
close $channel
if {[dict size $chained] == 0} {
  fail "$stitch_file names no scan flops"
}

set block [open_database $db_file]
set dbu [$block getDbUnitsPerMicron]
set problems {}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [string map {\\ ""} [$net getName]]}]
}

# Each planned spare in its place, of its master, tied to its own group
dict for {name entry} $plan {
  dict with entry {}
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "$name is [[$inst getMaster] getName], planned $master"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
    lappend problems [format "%s stands at %.3f %.3f %s, planned %.3f %.3f %s" $name \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient] $x $y $orient]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$inst getPlacementStatus], not FIRM"
  }
  if {[dict exists $chained $name]} {
    lappend problems "$name stands in chain [dict get $chained $name] of $stitch_file"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend problems "$name/$pin is on clock net [net_name $net]"
    }
    if {[$iterm isInputSignal] || $cell eq $spare_tie_cell} {
      if {[net_name $net] ne $tie_net} {
        lappend problems "$name/$pin is on [net_name $net], not $tie_net"
      }
    } elseif {$net ne "NULL"} {
      lappend problems "$name/$pin drives [net_name $net]"
    }
  }
}

# Tie nets: the group's tie cell drives it and its cells alone are on it
dict for {group names} $groups {
  set tie_net "spare_${group}_tie"
  set net [$block findNet $tie_net]
  if {$net eq "NULL"} {
    lappend problems "tie net $tie_net is missing"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set other [string map {\\ ""} [[$iterm getInst] getName]]
    if {$other ni $names} {
      lappend problems "$tie_net reaches $other/[[$iterm getMTerm] getName], of no spare of group $group"
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] != 1 || [dict get $plan [lindex $drivers 0] cell] ne $spare_tie_cell} {
    lappend problems "$tie_net is driven by [expr {[llength $drivers] ? $drivers : "nothing"}], not its group's tie cell alone"
  }
  foreach bterm [$net getBTerms] {
    lappend problems "$tie_net reaches port [$bterm getName]"
  }
}

# Spares of the database that the plan does not hold
set found [dict create]
set found_groups [dict create]
set unplanned {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $plan $name]} {
    lappend unplanned $name
    continue
  }
  dict incr found [[$inst getMaster] getName]
  dict incr found_groups [dict get $plan $name group]
}
if {[llength $unplanned]} {
  lappend problems "instances named spare_* that the plan does not hold: [llength $unplanned], such as [lrange [lsort -dictionary $unplanned] 0 4]"
}
set stray_nets {}
foreach net [$block getNets] {
  set name [net_name $net]
  if {[string match spare_* $name] && ![dict exists $groups [string range $name 6 end-4]]} {
    lappend stray_nets $name
  }
}
if {[llength $stray_nets]} {
  lappend problems "nets named spare_* that are no tie net of the plan: [llength $stray_nets], such as [lrange [lsort -dictionary $stray_nets] 0 4]"
}

# dont_touch on the gates, ties and tie nets, which keeps repair and routing off them
set marked 0
set markable 0
dict for {name entry} $plan {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![string match SDFH* [dict get $entry cell]]} {
    incr markable
    incr marked [$inst isDoNotTouch]
  }
}
set marked_nets 0
dict for {group names} $groups {
  set net [$block findNet "spare_${group}_tie"]
  if {$net ne "NULL"} {
    incr marked_nets [$net isDoNotTouch]
  }
}

# Table
puts "spares: $db_file, plan $plan_file"
puts [format "  %-24s %7s" master spares]
foreach master [lsort -dictionary [dict keys $found]] {
  puts [format "  %-24s %7d" $master [dict get $found $master]]
}
puts [format "  %-24s %7d" total [tcl::mathop::+ 0 {*}[dict values $found]]]
set by_flavour [dict create]
dict for {group flavour} $flavours {
  dict incr by_flavour $flavour
}
set complete [llength [lmap {group count} $found_groups { expr {$count == $group_size ? $group : [continue]} }]]
puts [format "  groups %d of %d cells, %d of them whole in the database, by flavour of the gates: %s" [dict size $groups] \
  $group_size $complete [join [lmap {flavour count} [lsort -stride 2 $by_flavour] { string cat "$count $flavour" }] ", "]]
puts "  dont_touch: $marked of $markable gates and ties, $marked_nets of [dict size $groups] tie nets"
if {$marked != $markable || $marked_nets != [dict size $groups]} {
  lappend problems "dont_touch is off on [expr {$markable - $marked}] gates and ties and [expr {[dict size $groups] - $marked_nets}] tie nets"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "spares: $problem"
  }
  if {[llength $problems] > 50} {
    puts "spares: and [expr {[llength $problems] - 50}] more"
  }
  puts "SPARES FAIL"
  exit 1
}

# Hand-off list, in the plan's order, with the threshold flavour of each spare's group
if {$list_file ne ""} {
  set channel [open $list_file w]
  puts $channel "instance\tmaster\tx_um\ty_um\torient\tgroup\ttie_net\tflavour"
  dict for {name entry} $plan {
    set inst [$block findInst $name]
    lassign [$inst getLocation] inst_x inst_y
    puts $channel [join [list $name [[$inst getMaster] getName] [format %.3f [expr {double($inst_x) / $dbu}]] \
      [format %.3f [expr {double($inst_y) / $dbu}]] [$inst getOrient] [dict get $entry group] \
      [dict get $entry tie_net] [dict get $flavours [dict get $entry group]]] \t]
  }
  close $channel
  puts "spares: [dict size $plan] spares listed in $list_file"
}
puts "spares: [dict size $plan] spares in [dict size $groups] groups as planned, tied off, on no chain and no clock net"
puts "SPARES PASS"
