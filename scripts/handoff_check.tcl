# Read-back of the hand-off views in OpenROAD, one check a session
# Run: HANDOFF_CHECK=abstract HANDOFF_LIBERTY=ss|tt|ff|shift_ss|shift_tt|shift_ff or
#      HANDOFF_CHECK=mode HANDOFF_MODE=func|shift|capture,
#      with HANDOFF_DIR, HANDOFF_WORK, TOP and FLOW_HOME set

source [file dirname [file normalize [info script]]]/../flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set top $::env(TOP)
set check $::env(HANDOFF_CHECK)
file mkdir $work

# Abstract and one Liberty view, on a top that holds the block alone
if {$check eq "abstract"} {
  set liberty_view $::env(HANDOFF_LIBERTY)
  if {![regexp {^(?:(shift)_)?(ss|tt|ff)$} $liberty_view -> liberty_mode corner]} {
    error "unknown Liberty view $liberty_view"
  }
  read_lef $tech_lef
  read_lef $handoff_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "no macro $top in $handoff_dir/$top.lef"
  }
  if {[$master getType] ne "BLOCK"} {
    error "$top is of class [$master getType] in the LEF, not BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # Obstructions over the whole outline on every routing layer of the block
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} { expr {$layer in $covered ? [continue] : $layer} }]
  if {[llength $open_layers] > 0} {
    error "LEF obstructions leave part of the block open on $open_layers"
  }

  # Pins: every signal pin drawn, the supplies on M7
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $shapes] == 0} {
      error "LEF pin $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins "$name [$mterm getSigType]"
      foreach shape $shapes {
        if {[[$shape getTechLayer] getName] ne "M7"} {
          error "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    } else {
      lappend signal_pins $name
    }
  }
  if {[lsort $supply_pins] ne {{VDD POWER} {VSS GROUND}}} {
    error "LEF supply pins are {$supply_pins}, expected VDD and VSS"
  }
  puts [format "handoff check: LEF %s %.3f x %.3f um, %d signal pins, VDD and VSS on M7, obstructions over M1 to M7" \
    $top [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength $signal_pins]]

  # Wrapper with one top port for each block port, buses whole
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set base $name
    set size 0
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set size [expr {$index + 1}]
    }
    if {[dict exists $widths $base]} {
      set size [expr {max($size, [dict get $widths $base])}]
    }
    dict set widths $base $size
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  set wrapper $work/${top}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base size} $widths {
    set range [expr {$size > 0 ? "\[[expr {$size - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
  }
  puts $channel "  $top u_block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
  puts $channel "endmodule"
  close $channel

  set liberty $handoff_dir/${top}_$liberty_view.lib
  read_liberty $liberty
  read_verilog $wrapper
  link_design ${top}_wrapper

  # Every LEF pin is a Liberty pin
  set block_pins [lmap pin [get_pins u_block/*] { get_property $pin lib_pin_name }]
  set missing [lmap name $signal_pins { expr {$name in $block_pins ? [continue] : $name} }]
  if {[llength $missing] > 0} {
    error "LEF pins without a Liberty pin in $liberty: [lrange $missing 0 9]"
  }

  # Every port in a timing arc, but those that the mode leaves without one, and every arc
  # related to one of the mode's clocks. htrans[0] is not read in any mode (the slave treats
  # NONSEQ and SEQ alike). In functional mode test_mode and scan_en are held at 0, and tclk
  # clocks only the controllers' tclk registers. In shift test_mode is held at 1, scan_en is cut
  # at its port, the test mux leaves hclk unused, and the PLL clocks reach only the controllers.
  if {$liberty_mode eq ""} {
    set without_arcs {test_mode scan_en htrans[0] tclk}
    set clocks {clk_core clk_smp hclk}
  } else {
    set without_arcs {test_mode scan_en htrans[0] hclk clk_core clk_smp}
    set clocks {tclk}
  }
  set touched [dict create]
  set related [dict create]
  set edges [concat {*}[get_timing_edges -of_objects [get_cells u_block]]]
  foreach edge $edges {
    set from [get_property [get_property $edge from_pin] lib_pin_name]
    dict set touched $from 1
    dict set touched [get_property [get_property $edge to_pin] lib_pin_name] 1
    dict set related $from 1
  }
  if {[lsort [dict keys $related]] ne [lsort $clocks]} {
    error "timing arcs of $liberty related to {[lsort [dict keys $related]]}, expected {[lsort $clocks]}"
  }
  set no_arc {}
  foreach name $signal_pins {
    if {![dict exists $touched $name] && $name ni $without_arcs} {
      lappend no_arc $name
    }
  }
  if {[llength $no_arc] > 0} {
    error "[llength $no_arc] ports without a timing arc in $liberty: [lrange $no_arc 0 9]"
  }
  puts [format "handoff check: Liberty %s, %d timing arcs related to %s, every port in one but %s" \
    [file tail $liberty] [llength $edges] $clocks $without_arcs]
  exit
}

# One mode's SDC on the netlist with its parasitics
if {$check ne "mode"} {
  error "unknown check $check"
}
set mode $::env(HANDOFF_MODE)
source $platform_dir/liberty_suppressions.tcl
foreach file [concat [stdcell_liberty SS] [macro_liberty]] {
  read_liberty $file
}
read_lef $tech_lef
foreach lef [concat [stdcell_lefs] [macro_lefs]] {
  read_lef $lef
}
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/$top.spef
read_sdc $handoff_dir/$top.$mode.sdc

# Endpoints left unconstrained, and the scan inputs with both a setup and a hold slack
proc unconstrained_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  if {[string trim $text] ne ""} {
    error "unparsed check_setup report $report"
  }
  return 0
}

proc timed_pins {pins} {
  set timed 0
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e20 && abs($hold) < 1e20} {
      incr timed
    }
  }
  return $timed
}

# With scan_en held at 1 at its port, the conditional GCLK arcs of the kit's ICG views are true,
# so OpenSTA turns off their default arc, the only one with a rising edge, and the registers
# behind a clock gate see tclk fall only. No session setting changes this. The check counts what
# the SDC as it stands leaves untimed, then holds scan_en at the scan flops' SE pins in place of
# the port, which leaves the gates' SE pins free, and requires every scan input timed.
set check_note ""
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  if {[llength $scan_enable] != 1} {
    error "no port scan_en in the netlist"
  }
  # Spare flops (spare_*) have CLK, D, SI and SE tied low and belong to no chain
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* && name !~ spare_*"]
  if {[llength $scan_flops] == 0} {
    error "no scan flops in the netlist"
  }
  set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
  if {[llength $scan_inputs] != [llength $scan_flops]} {
    error "[llength $scan_flops] scan flops but [llength $scan_inputs] SI pins"
  }

  # As delivered, which must show the untimed chains to the counts below
  set plain_unconstrained [unconstrained_endpoints $work/unconstrained_shift_as_delivered.txt]
  set plain_timed [timed_pins $scan_inputs]
  puts "shift SDC as delivered: $plain_unconstrained unconstrained endpoints, $plain_timed of [llength $scan_inputs] SI pins timed"
  if {$plain_unconstrained == 0 || $plain_timed == [llength $scan_inputs]} {
    error "the shift SDC as delivered times every chain, so the ICG arcs no longer cut tclk and the SE-pin hold here is out of date"
  }

  unset_case_analysis $scan_enable
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set unconstrained [unconstrained_endpoints $work/unconstrained_shift.txt]
  set timed [timed_pins $scan_inputs]
  if {$unconstrained > 0 || $timed != [llength $scan_inputs]} {
    error "with scan_en at the SE pins, $unconstrained unconstrained endpoints and $timed of [llength $scan_inputs] SI pins timed"
  }
  set worst_hold [tcl::mathfunc::min {*}[lmap pin $scan_inputs { get_property $pin slack_min }]]
  set check_note [format ", scan_en held at the SE pins of %d scan flops: every SI pin timed, worst SI hold %.1f ps (as delivered: %d unconstrained endpoints, %d SI pins timed)" \
    [llength $scan_flops] $worst_hold $plain_unconstrained $plain_timed]
}

# check_setup clean, but for the clock pins of spare flops, which are tied low
set setup_report $work/check_setup_$mode.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set report_lines [split [read $channel] \n]
close $channel
set unclocked 0
set spare_clocks 0
set problems 0
foreach line $report_lines {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> unclocked]} {
    continue
  }
  if {[regexp {^\s+spare_[^/]*/CLK$} $line]} {
    incr spare_clocks
  } elseif {$line ne ""} {
    incr problems
  }
}
if {$problems > 0 || $spare_clocks != $unclocked} {
  puts [exec head -n 20 $setup_report]
  error "check_setup found problems in mode $mode ($setup_report)"
}
if {$spare_clocks > 0} {
  append check_note ", $spare_clocks spare flops unclocked"
}

set path_report $work/report_checks_$mode.txt
report_checks -path_delay min_max -fields {slew cap} > $path_report
set channel [open $path_report]
set paths [regexp -all -line {^\s*\S+\s+slack \((MET|VIOLATED)\)} [read $channel]]
close $channel
if {$paths < 2} {
  error "report_checks gave $paths paths in mode $mode ($path_report)"
}
puts [format "handoff check: %s.%s.sdc on %s.v with %s.spef, %d cells linked, check_setup clean, report_checks %d paths%s" \
  $top $mode $top $top [llength [get_cells *]] $paths $check_note]
