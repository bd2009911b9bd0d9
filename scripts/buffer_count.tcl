# Buffers, inverters and ties of a database, by the command that inserted them
# Run: DB=build/lbt_engine/4_cts.odb openroad -no_init -exit scripts/buffer_count.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lbt_engine/6_final.odb"}]

proc fail {message} {
  puts "buffer_count: $message"
  puts "BUFFER COUNT FAIL"
  exit 1
}

if {![file exists $db_file]} {
  fail "no database $db_file"
}
if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}

# Purposes in report order, each with the instance names its command gives. Placement stands for
# the buffering that timing-driven global placement keeps. The tree builder and the resizer may
# put a module path ahead of the name, so each pattern starts at a path level.
set purposes {
  {port buffers}       {(^|/)input[0-9]+$ (^|/)output[0-9]+$ ^scan_(in|out)_buffer_[0-9]+$}
  {placement}          {(^|/)place[0-9]+$}
  {repair_design}      {(^|/)wire[0-9]+$ (^|/)load_slew[0-9]+$ (^|/)fanout[0-9]+$ (^|/)max_cap[0-9]+$}
  {setup repair}       {(^|/)rebuffer[0-9]+$ (^|/)split[0-9]+$ (^|/)clone[0-9]+$}
  {hold repair}        {(^|/)hold[0-9]+$}
  {clock tree}         {(^|/)clkbuf_ (^|/)clkload[0-9]+$ (^|/)delaybuf_ (^|/)clkpad_[0-9]+$ (^|/)clk_[a-z]+_trunk_[0-9]+$}
  {synthesis}          {(^|/)_[0-9]+_$}
  {spares}             {^spare_[0-9]+_[0-9]+_}
}

set counts [dict create]
foreach {purpose patterns} $purposes {
  dict set counts $purpose [dict create buffers 0 inverters 0]
}
dict set counts {tie cells} [dict create buffers 0 inverters 0 ties 0]
dict set counts spares ties 0
set spare_pattern [lindex [dict get $purposes spares] 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match TIE* $master]} {
    dict update counts [expr {[regexp $spare_pattern $name] ? "spares" : "tie cells"}] entry { dict incr entry ties }
    continue
  }
  if {[regexp {^(BUF|HB)} $master]} {
    set kind buffers
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set kind inverters
  } else {
    continue
  }
  set found ""
  foreach {purpose patterns} $purposes {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set found $purpose
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend unknown "$name ($master)"
    continue
  }
  dict update counts $found entry { dict incr entry $kind }
}

puts "buffer_count: $db_file"
puts [format "  %-16s %8s %9s %6s" purpose buffers inverters ties]
dict for {purpose entry} $counts {
  set ties [expr {[dict exists $entry ties] ? [dict get $entry ties] : ""}]
  puts [format "  %-16s %8d %9d %6s" $purpose [dict get $entry buffers] [dict get $entry inverters] $ties]
}
if {[llength $unknown]} {
  puts "buffer_count: [llength $unknown] buffers or inverters of no known purpose, for example:"
  foreach item [lrange $unknown 0 9] {
    puts "  $item"
  }
  puts "BUFFER COUNT FAIL"
  exit 1
}
# Hold buffers whose buffer tree, through other hold buffers, ends on a scan flop's scan input
set hold_pattern [lindex [dict get $purposes {hold repair}] 0]
set hold_buffers 0
set scan_hold_buffers 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  incr hold_buffers
  set queue [list [[$inst findITerm Y] getNet]]
  set on_scan_input 0
  while {[llength $queue] > 0 && !$on_scan_input} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp $hold_pattern [string map {\\ ""} [$load getName]]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set on_scan_input 1
        break
      }
    }
  }
  incr scan_hold_buffers $on_scan_input
}
puts "buffer_count: $hold_buffers hold buffers, $scan_hold_buffers of them on the way to a scan input"

# Limits of the caller, if any
foreach {variable count what} [list HOLD_BUFFER_LIMIT $hold_buffers "hold buffers" \
    SCAN_HOLD_BUFFER_LIMIT $scan_hold_buffers "hold buffers to scan inputs"] {
  if {[info exists ::env($variable)] && $count > $::env($variable)} {
    fail "$count $what, over the limit of $::env($variable)"
  }
}
puts "BUFFER COUNT PASS"
