# Scan chain list traced in the final database, checked against the list written at stitching
# Run: DB=build/lbt_engine/6_final.odb SCAN_CHAIN_LIST=lbt_engine.scan_chains.txt openroad -no_init -exit scripts/scan_chains.tcl
# STITCH_LIST defaults to scan_chains.txt beside the database.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]
set stitch_file [expr {[info exists ::env(STITCH_LIST)] ? $::env(STITCH_LIST) : [file join [file dirname $db_file] scan_chains.txt]}]
set out_file [expr {[info exists ::env(SCAN_CHAIN_LIST)] ? $::env(SCAN_CHAIN_LIST) : ""}]

# Each domain is named by the cell at the root of its tree, as at stitching
set domain_roots {
  clk_core u_occ_core/u_output_gate
  clk_smp  u_occ_smp/u_output_gate
  hclk     u_hclk_mux/u_mux
}

set check_name "scan chains"
set check_verdict "SCAN CHAINS"
source [file join [file dirname [file normalize [info script]]] open_database.tcl]

if {$out_file eq ""} {
  fail "SCAN_CHAIN_LIST names no output file"
}
foreach file [list $db_file $stitch_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set block [open_database $db_file]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_name $inst]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Everything a chain net reaches through buffers and inverters: SI pins of scan flops, scan_out
# ports, and spare flops and repeaters, which no chain may pass, each with the numbers of
# repeaters and of inverters on the way
proc chain_targets {net} {
  set targets {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net repeaters inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [plain_name $bterm]]} {
        lappend targets [list port [plain_name $bterm] $repeaters $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set spare [string match spare_* [plain_name $inst]]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend targets [list [expr {$spare ? "spare" : "flop"}] $inst $repeaters $inversions]
      } elseif {[is_repeater $inst] && $spare} {
        lappend targets [list spare $inst $repeaters $inversions]
      } elseif {[is_repeater $inst]} {
        set output [repeater_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$repeaters + 1}] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $targets
}

# Walk a clock net up through buffers and clock gates to its domain root
proc clock_domain {net} {
  global domain_roots
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain root} $domain_roots {
      if {[plain_name $inst] eq $root} {
        return $domain
      }
    }
    set master [master_name $inst]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chain list of the stitch
set stitch [dict create]
set chain -1
set line_number 0
set file [open $stitch_file]
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+([01])\s*$} $line -> chain domain length parity]} {
    dict set stitch $chain [dict create domain $domain length $length parity $parity flops {}]
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $chain >= 0} {
    dict with stitch $chain {
      lappend flops $name
    }
  } else {
    fail "$stitch_file line $line_number: cannot read '$line'"
  }
}
close $file

# Scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  fail "no scan_in ports in $db_file"
}
if {$chain_count != [dict size $stitch]} {
  fail "$chain_count scan_in ports, but [dict size $stitch] chains in $stitch_file"
}

# Trace every chain from its scan_in port to the port it reaches
set problems {}
set repeater_count 0
set chains [dict create]
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set domains [dict create]
  set end ""
  set last "scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      set names [lmap target $targets {
        expr {[lindex $target 0] eq "port" ? [lindex $target 1] : [plain_name [lindex $target 1]]}
      }]
      lappend problems "chain $chain: after $last the chain reaches [llength $targets] ends, not one: [lrange $names 0 4]"
      break
    }
    lassign [lindex $targets 0] kind target path_repeaters path_inversions
    incr inversions $path_inversions
    incr repeater_count $path_repeaters
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "spare"} {
      lappend problems "chain $chain: after $last the chain reaches spare [plain_name $target]"
      break
    }
    set name [plain_name $target]
    if {[dict exists $chained $name]} {
      lappend problems "chain $chain: $name is reached a second time (first in chain [dict get $chained $name])"
      break
    }
    dict set chained $name $chain
    lappend flops $name
    incr inversions
    set clock_net [[$target findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [clock_domain $clock_net]}]
    dict incr domains [expr {$domain eq "" ? "none" : $domain}]
    set last $name
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain: $name has no net on QN"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain: does not reach scan_out\[$chain\] (ends [expr {$end eq "" ? "after $last" : "at $end"}])"
  }
  if {[dict size $domains] != 1} {
    lappend problems "chain $chain: flops in domains [dict keys $domains]"
  }
  dict set chains $chain [dict create domain [lindex [dict keys $domains] 0] flops $flops parity [expr {$inversions % 2}]]
}

# Against the stitch: the same flops in the same order, domain and parity
dict for {chain traced} $chains {
  set listed [dict get $stitch $chain]
  set length [llength [dict get $traced flops]]
  if {$length != [dict get $listed length]} {
    lappend problems "chain $chain: $length flops in the database, [dict get $listed length] in $stitch_file"
  } elseif {[dict get $traced flops] ne [dict get $listed flops]} {
    set position 0
    foreach a [dict get $traced flops] b [dict get $listed flops] {
      incr position
      if {$a ne $b} {
        break
      }
    }
    lappend problems "chain $chain: position $position is $a in the database, $b in $stitch_file"
  }
  foreach key {domain parity} {
    if {[dict get $traced $key] ne [dict get $listed $key]} {
      lappend problems "chain $chain: $key [dict get $traced $key] in the database, [dict get $listed $key] in $stitch_file"
    }
  }
}

# Every scan flop of the database but the spares stands in a chain
set unchained {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained [plain_name $inst]] && ![string match spare_* [plain_name $inst]]} {
    lappend unchained [plain_name $inst]
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] scan flops in no chain, such as [lrange $unchained 0 4]"
}

foreach problem $problems {
  puts "scan chains: $problem"
}
if {[llength $problems]} {
  puts "SCAN CHAINS FAIL"
  exit 1
}

# Chain wiring between consecutive flops by Manhattan distance between their centres, in um
set instances [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set instances [plain_name $inst] $inst
  }
}

proc chain_length {names} {
  global instances
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.0
  set previous {}
  foreach name $names {
    set box [[dict get $instances $name] getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {$previous ne ""} {
      set length [expr {$length + (abs([lindex $centre 0] - [lindex $previous 0]) \
        + abs([lindex $centre 1] - [lindex $previous 1])) / $dbu}]
    }
    set previous $centre
  }
  return $length
}

# Chain list
set wiring 0.0
set out [open $out_file w]
puts $out "# chain scan_in scan_out length domain parity, then the flops from scan_in to scan_out (scripts/scan_chains.tcl on [file tail $db_file])"
set flop_count 0
dict for {chain traced} $chains {
  set flops [dict get $traced flops]
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [dict get $traced domain] [dict get $traced parity]"
  foreach name $flops {
    puts $out "  $name"
  }
  incr flop_count [llength $flops]
  set length [chain_length $flops]
  set wiring [expr {$wiring + $length}]
  puts [format "scan chains: chain %2d %-8s %4d flops, parity %d, %.0f um between flops" $chain \
    [dict get $traced domain] [llength $flops] [dict get $traced parity] $length]
}
close $out
puts "scan chains: $chain_count chains, $flop_count flops and $repeater_count buffers or inverters, flops as in $stitch_file; list in $out_file"
puts [format "scan chains: %.0f um of chain wiring between flops by Manhattan distance" $wiring]
puts "SCAN CHAINS PASS"
