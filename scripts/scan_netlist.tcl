# Netlist and chain tables for the scan shift simulation
source [file join [file dirname [file dirname [file normalize [info script]]]] flow physical_only.tcl]
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set work $::env(SCAN_WORK)

# Taps, fill and decap have no model
set physical_only [physical_only_masters]
write_verilog -remove_cells $physical_only $work/lbt_engine.v

# Scan flops and ports of the database. Spare flops are on no chain.
set flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
    dict set flops $name 0
  }
}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [string map {\\ ""} [$bterm getName]]]} {
    incr port_count
  }
}

# Chain list
set chain_file [open $::env(SCAN_CHAIN_LIST)]
set chains [dict create]
set members [dict create]
set line_number 0
set chain -1
while {[gets $chain_file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  # The hand-off list also names each chain's ports, which must be its own
  set ports_ok 1
  if {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\S+)\s+([01])\s*$} $line -> \
      chain in_port out_port length domain parity]} {
    set ports_ok [expr {$in_port == $chain && $out_port == $chain}]
    set line "chain $chain $domain $length $parity"
  }
  if {!$ports_ok} {
    utl::error FLW 939 "chain list line $line_number: chain $chain is listed on other ports"
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+([01])\s*$} $line -> chain domain length parity]} {
    if {[dict exists $chains $chain]} {
      utl::error FLW 931 "chain list line $line_number: chain $chain listed twice"
    }
    dict set chains $chain [list $domain $length $parity]
    dict set members $chain {}
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $chain >= 0} {
    if {![dict exists $flops $name]} {
      utl::error FLW 932 "chain list line $line_number: $name is no scan flop of the database"
    }
    if {[dict get $flops $name]} {
      utl::error FLW 933 "chain list line $line_number: $name stands in two places"
    }
    dict set flops $name 1
    dict lappend members $chain $name
  } else {
    utl::error FLW 934 "chain list line $line_number: cannot read '$line'"
  }
}
close $chain_file

set unlisted [dict keys [dict filter $flops value 0]]
if {[llength $unlisted]} {
  utl::error FLW 935 "[llength $unlisted] scan flops of the database are in no chain, such as [lrange $unlisted 0 4]"
}
for {set chain 0} {$chain < $port_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    utl::error FLW 936 "chain list has no chain $chain of the $port_count scan ports"
  }
  set length [lindex [dict get $chains $chain] 1]
  set count [llength [dict get $members $chain]]
  if {$count != $length} {
    utl::error FLW 937 "chain $chain is listed with length $length but names $count flops"
  }
}
if {[dict size $chains] != $port_count} {
  utl::error FLW 938 "chain list has [dict size $chains] chains for $port_count scan ports"
}

# Testbench tables, and a probe on the QN pin of every listed flop
set sizes [open $work/scan_sizes.svh w]
puts $sizes "localparam int CHAINS = $port_count;"
puts $sizes "localparam int PROBES = [dict size $flops];"
close $sizes

set table [open $work/scan_table.svh w]
puts $table "initial begin"
dict for {chain entry} [lsort -stride 2 -integer $chains] {
  lassign $entry domain length parity
  puts $table "  chain_domain\[$chain\] = \"$domain\";"
  puts $table "  chain_length\[$chain\] = $length;"
  puts $table "  chain_parity\[$chain\] = 1'b$parity;"
}
set probe 0
set probes {}
dict for {chain names} $members {
  set position 1
  foreach name $names {
    puts $table "  probe_chain\[$probe\] = $chain;"
    puts $table "  probe_position\[$probe\] = $position;"
    lappend probes "assign probe\[$probe\] = dut.\\$name .QN;"
    incr probe
    incr position
  }
}
puts $table "end"
puts $table [join $probes \n]
close $table

utl::report "scan netlist: [dict size $chains] chains, [dict size $flops] scan flops, [llength $physical_only] physical-only masters left out"
