# SLVT share of the standard cells in a database
# Run: DB=build/lbt_engine/6_final.odb openroad -no_init -exit scripts/vt_share.tcl

set limit_pct 28.0
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]

set check_name "vt_share"
set check_verdict "VT SHARE"
source [file join [file dirname [file normalize [info script]]] open_database.tcl]

set block [open_database $db_file]

# Count by flavour. Taps, fillers and decaps carry no logic and stay out of the share.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_SRAM$} { dict incr counts SRAM }
    default { lappend unknown $name }
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour, for example [lrange [lsort -unique $unknown] 0 4]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cells in $db_file"
}
puts "vt_share: $db_file"
dict for {flavour count} $counts {
  puts [format "  %-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "  cells %7d  (%d taps, fillers and decaps not counted)" $total $physical]
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "vt_share: SLVT %.1f%% of cells, limit %.0f%%" $share $limit_pct]
if {$share > $limit_pct} {
  puts "VT SHARE FAIL"
  exit 1
}
puts "VT SHARE PASS"
